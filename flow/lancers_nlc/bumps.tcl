# bump sources
# VDD and VSS bumps each stand on a 50 um grid as 16 um pads on M9. VSS is
# shifted by 25 um up and by 30 um across, and VDD starts 20 um from the west
# edge, so that both rails have a column beside the east edge, where the
# delay line sits. Sign-off feeds each rail at points on the M9 straps under
# its pads: three points along each strap, at the pad's center and 6 um to
# either side. Pads that would cross the die edge are left out.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pad 16.0
set pitch 50.0

set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach {net across up} {VDD 20.0 25.0 VSS 50.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set points {}
  for {set x $across} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $up} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      foreach strap [lsort -unique $straps] {
        set middle [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
        if {abs($middle - $x) > $pad / 2} continue
        foreach along {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $along}]]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 951 "no M9 strap of $net under a bump"
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 952 "$net: [expr {[llength $points] / 3}] strap crossings under bumps"
}
close $sources
