# inputs north, outputs south
set_io_pin_constraint -direction INPUT -region top:*
set_io_pin_constraint -direction OUTPUT -region bottom:*

# clock at the middle of the north edge
# The pin is given by its center, so it is set half its length below the edge,
# on the M5 track nearest the middle (tracks at 0.012 + k x 0.048 um).
set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set track [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
set north [expr {[ord::dbu_to_microns [$die yMax]] - 0.096}]
place_pin -pin_name core_clk -layer M5 -location [list $track $north] -pin_size {0.024 0.192}
