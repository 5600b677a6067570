# threshold recovery on routed wires
# Each SLVT cell is swapped to its LVT twin, which has the same footprint and
# pins, so no wire changes. A swap is kept where the worst setup slack through
# the cell stays at or above VT_RECOVERY_MARGIN (ps), and taken back where it
# does not. Cells on the slowest paths come last, so that a kept swap never
# eats the slack that a later one is judged by.
set margin $::env(VT_RECOVERY_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells of the clock network keep their threshold, since their delay sets the
# hold checks that this pass does not time
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [on_clock $inst]} continue
  set twin [$db findMaster "[string range $name 0 end-2]L"]
  if {$twin eq "NULL"} continue
  lappend candidates [list [output_slack $inst] $inst $twin]
}

set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst twin
  if {$slack < $margin} continue
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[output_slack $inst] < $margin} {
    $inst swapMaster $master
  } else {
    incr kept
  }
}
utl::info FLW 972 "$kept of [llength $candidates] SLVT cells swapped to LVT with setup slack of $margin ps or more left"
