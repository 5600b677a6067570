# reg_clk delayed to core_clk
# reg_clk reaches its registers through no clock gate and some 220 ps before
# core_clk, and the tree builder does not wait for core_clk on the crossings.
# A chain of buffers after the port brings its mean arrival at the slow corner
# to that of core_clk or just after it, never before: the crossings that run
# straight from register to register (the bank words, the PWL entry and the
# shifts into the sequencer) go from reg_clk to core_clk, and a reg_clk
# ending 8 ps early cost them 91 hold buffers where 3 ps late cost 2.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port [[ord::get_db_block] findBTerm reg_clk]
set box [[lindex [$port getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 3}]]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
set count 0
set step 30.0
while {$gap > 0 && $count < 16} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] -location $location \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
  set step [expr {$before - $gap}]
  incr count
}
utl::info FLW 961 "reg_clk delayed by $count buffers, [format %.1f [expr {-$gap}]] ps after core_clk at the slow corner"
detailed_placement

source flow/lancers_nlc/memory_clocks.tcl

source flow/post_cts.tcl
