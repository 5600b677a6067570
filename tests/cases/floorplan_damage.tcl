# A tile with five faults that check_floorplan must find: an input pin on the
# south edge, a chain cut at the first scan flop, which takes scan_en on its
# scan input, a cell moved off its row, a cell whose VDD pin is left
# unconnected, and a die taller than a weight bank.
set block [ord::get_db_block]
set die [$block getDieArea]
place_pin -pin_name smp_valid -layer M5 -pin_size {0.024 0.192} \
  -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 3}]] [ord::dbu_to_microns [$die yMin]]]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [[$block findBTerm scan_en] getNet]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + 13}] [expr {[lindex $location 1] + 101}]
    [$inst findITerm VDD] disconnect
    break
  }
}

# The die grows by 4.32 um at its north edge, which also leaves the inputs
# inside it.
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + int([ord::microns_to_dbu 4.32])}]]
