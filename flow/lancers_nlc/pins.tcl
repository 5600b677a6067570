set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set north [ord::dbu_to_microns [$die yMax]]

# clocks at the middle of the north edge
# A pin is placed by its center, so it is set half its length inside the
# edge, and on the M5 track nearest its place (tracks at 0.012 + k x 0.048 um).
# Off the track or over the edge, the router leaves a marker on it.
proc m5_track {x} {
  expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}
set inside [expr {$north - 0.096}]
place_pin -pin_name core_clk -layer M5 -location [list [m5_track [expr {$middle - 0.96}]] $inside] -pin_size {0.024 0.192}
place_pin -pin_name reg_clk -layer M5 -location [list [m5_track [expr {$middle + 0.96}]] $inside] -pin_size {0.024 0.192}

# samples in from the west and corrected samples out to the east, both in the
# span of the center channel
set span [list [expr {$center - $::env(CENTER_CHANNEL) / 2}] [expr {$center + $::env(CENTER_CHANNEL) / 2}]]
set_io_pin_constraint -pin_names [get_ports in_*] -region left:[join $span -]
set_io_pin_constraint -pin_names [get_ports out_*] -region right:[join $span -]

# register port in the middle of the north edge, resets and scan to either side
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region top:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n reg_rst_n scan_* test_mode}] -region top:*
