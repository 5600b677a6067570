# Spare cells for metal-only changes. Each entry of SPARE_UNITS is {unit
# clock}: one group of SPARE_CELLS, given as {cell count} pairs, is placed at
# the middle of the cells whose names begin with the unit's, and its flops are
# clocked by the clock port. The groups are placed on free sites and fixed
# there, one row of cells to a tie, before the chains are stitched, so that
# the spare flops join the scan chains and the placer leaves the groups whole.
# Every input that no chain or clock takes is tied low and every output is
# left open.
set block [ord::get_db_block]
set db [ord::get_db]
set flavor $::env(SPARE_FLAVOR)
set tie_master [$db findMaster TIELOx1_$flavor]
set row_cells $::env(SPARE_ROW_CELLS)
set scan_enable [[$block findBTerm scan_en] getNet]

# free sites
# Fixed cells (taps, macros with their halos) and placement blockages are
# kept out of, and so are the groups already placed.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ::spare_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend ::spare_taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x0 y0 x1 y1} {
  foreach box $::spare_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# the free span of a row segment nearest x, on the site grid, or -1
proc place_row {row x total} {
  lassign $row y row_x0 row_x1 site orient
  set y1 [expr {$y + $::spare_row_height}]
  set first [expr {$row_x0 + (max(min($x, $row_x1 - $total), $row_x0) - $row_x0) / $site * $site}]
  for {set step 0} {$step * $site <= $row_x1 - $row_x0} {incr step} {
    foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      if {$x < $row_x0 || $x + $total > $row_x1} continue
      if {[is_free $x $y [expr {$x + $total}] $y1]} {
        lappend ::spare_taken [list $x $y [expr {$x + $total}] $y1]
        return $x
      }
    }
  }
  return -1
}

# the cells of one group, ties first in each row
set group {}
foreach {cell count} $::env(SPARE_CELLS) {
  set master [$db findMaster ${cell}_$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no cell ${cell}_$flavor for spares"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group $master
  }
}

set spares 0
foreach entry $::env(SPARE_UNITS) {
  lassign $entry unit clock
  set tag [regsub -all {[^A-Za-z0-9]+} $unit _]
  set clock_net [[$block findBTerm $clock] getNet]

  # middle of the unit
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$unit." $name] != 0} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    utl::error FLW 952 "no cell of unit $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_mid [lindex $xs [expr {[llength $xs] / 2}]]
  set y_mid [lindex $ys [expr {[llength $ys] / 2}]]

  # row segments nearest the middle first
  set row_count [expr {int(ceil([llength $group] / double($row_cells)))}]
  set order {}
  foreach row $rows {
    lassign $row y x0 x1
    set dx [expr {$x_mid < $x0 ? $x0 - $x_mid : ($x_mid > $x1 ? $x_mid - $x1 : 0)}]
    lappend order [list [expr {abs($y - $y_mid) + $dx}] $row]
  }
  set order [lsort -integer -index 0 $order]

  set placed 0
  set row_index 0
  foreach candidate $order {
    if {$row_index == $row_count} break
    set row [lindex $candidate 1]
    set members [lrange $group [expr {$row_index * $row_cells}] [expr {($row_index + 1) * $row_cells - 1}]]
    set masters [linsert $members 0 $tie_master]
    set total 0
    foreach master $masters {
      incr total [$master getWidth]
    }
    set x [place_row $row [expr {$x_mid - $total / 2}] $total]
    if {$x < 0} continue

    set low [odb::dbNet_create $block spare_${tag}_low_$row_index]
    foreach master $masters {
      set name [expr {$master eq $tie_master ? "spare_${tag}_tie_$row_index" : "spare_${tag}_$placed"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [lindex $row 4]
      $inst setLocation $x [lindex $row 0]
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if {$master eq $tie_master} {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
        continue
      }
      incr placed
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $low }
        }
      }
      # the tree builder can't take a flop that it may not touch
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    incr row_index
  }
  if {$placed != [llength $group]} {
    utl::error FLW 953 "only $placed of [llength $group] spares placed at $unit"
  }
  utl::info FLW 954 "$placed spares at $unit ([ord::dbu_to_microns $x_mid], [ord::dbu_to_microns $y_mid]) on $clock"
  incr spares $placed
}
global_connect
utl::info FLW 955 "$spares spare cells"
