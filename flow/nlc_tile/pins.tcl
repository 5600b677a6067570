# inputs north, outputs south
set_io_pin_constraint -direction INPUT -region top:*
set_io_pin_constraint -direction OUTPUT -region bottom:*

# clock at the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set north [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name core_clk -layer M5 -location [list $middle $north] -pin_size {0.024 0.192}
