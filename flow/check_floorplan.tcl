set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# settings of the flow and the locked limits
proc setting {file name} {
  set text [read [open $file]]
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    fail "$file sets no $name"
    return ""
  }
  return [string trim $value]
}
set max_layer [setting flow/$level/config.mk MAX_ROUTING_LAYER]
regexp {top_layer = "([^"]+)"} [read [open signoff/$level.limits.toml]] -> limit_layer
regexp {top_supply_layer = "([^"]+)"} [read [open signoff/$level.limits.toml]] -> supply_layer

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lancers_nlc"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {$max_layer ne $limit_layer} {
  fail "the flow routes up to $max_layer, the limits allow $limit_layer"
} else {
  pass "routing up to $max_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $max_layer}]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $limit]} {
        fail "pin [$bterm getName] on $layer, above $limit"
      }
    }
  }
}

# cells
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} [$master getName]]} {
    fail "[$inst getName] is a [$master getName], which has no place in a chain"
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}

# pin sides
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set gaps [list \
    [expr {[$die yMax] - [$box yMax]}] north [expr {[$box yMin] - [$die yMin]}] south \
    [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east]
  lassign [lsort -integer -stride 2 -index 0 $gaps] gap edge
  return [expr {$gap <= [ord::microns_to_dbu 0.2] ? $edge : "inside"}]
}
proc expect_side {pattern want {low ""} {high ""}} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr count
    set have [side $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [microns [expr {$have in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    if {$have ne $want} {
      fail "pin [$bterm getName] on the $have side, not $want"
    } elseif {$low ne "" && ($along < $low || $along > $high)} {
      fail "pin [$bterm getName] at [format %.1f $along] um, outside [format %.1f $low]-[format %.1f $high]"
    }
  }
  if {!$count} {
    fail "no pin $pattern"
  }
}

# scan chains
# A chain is traced back from its scan output, through the buffers and
# inverters that repair put in, to its scan input, and must take in flops of
# one clock only.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {NULL NULL}
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set gate [$driver getInst]
    set pin [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set net [[$gate findITerm $pin] getNet]
  }
  return none
}
array set chained {}
proc expect_chain {index length_least clock} {
  global chained
  set block [ord::get_db_block]
  lassign [source_of [[$block findBTerm scan_out\[$index\]] getNet]] net driver
  set clocks {}
  set length 0
  while {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    set flop [$driver getInst]
    if {[info exists chained([$flop getName])]} {
      fail "[$flop getName] stands in two chains"
      return
    }
    set chained([$flop getName]) $index
    lappend clocks [clock_root $flop]
    incr length
    lassign [source_of [[$flop findITerm SI] getNet]] net driver
  }
  if {$driver ne "NULL" || $net eq "NULL" || [lindex [$net getBTerms] 0] ne [$block findBTerm scan_in\[$index\]]} {
    fail "chain $index does not start at scan_in\[$index\] (it stops after $length flops at [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}])"
  } elseif {[lsort -unique $clocks] ne $clock} {
    fail "chain $index takes flops on [lsort -unique $clocks], not $clock"
  } elseif {$length < $length_least} {
    fail "chain $index holds $length flops, fewer than $length_least"
  } else {
    pass "chain $index: $length flops on $clock"
  }
}

if {$level eq "nlc_tile"} {
  # outline and utilization
  # Two rows of tiles and the center channel must stay inside the weight
  # banks' array at the top, so the tile may be no taller than a bank.
  set bank_lef [read [open $platform/lef/fakeram_256x128.lef]]
  if {![regexp {SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)} $bank_lef -> bank_height]} {
    fail "no size in the bank's LEF"
  } elseif {$die_height > $bank_height} {
    fail "tile outline [format %.3f $die_width] x [format %.3f $die_height] um is taller than a bank ($bank_height um)"
  } else {
    pass "tile outline [format %.3f $die_width] x [format %.3f $die_height] um, within a bank's $bank_height um"
  }
  # The routed tile must stand at 58% within a point, so the placed one,
  # which the tree and repairs only grow, may not stand above 59%.
  set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
  if {$utilization > 0.59} {
    fail "placed utilization [format %.1f [expr {100 * $utilization}]]% is over the routed target of 58% within a point"
  } else {
    pass "placed utilization [format %.1f [expr {100 * $utilization}]]%"
  }

  # pins
  set before $failures
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want [expr {[$bterm getIoType] eq "INPUT" ? "north" : "south"}]
    expect_side [string map {[ \\[ ] \\]} [$bterm getName]] $want
  }
  expect_side core_clk north [expr {$middle - 2}] [expr {$middle + 2}]
  if {$failures == $before} {
    pass "inputs north, outputs south, core_clk at the middle"
  }

  # two chains over all flops
  set least [expr {[llength $flops] / 2 - 2}]
  expect_chain 0 $least core_clk
  expect_chain 1 $least core_clk
} else {
  # outline
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - 1.5) > 0.05} {
    fail "die [format %.1f $die_width] x [format %.1f $die_height] um is not 3:2"
  } else {
    pass "die [format %.1f $die_width] x [format %.1f $die_height] um"
  }

  # tiles in two rows, north row mirrored
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlc_tile"} continue
    regexp {u_tile_([0-9]+)$} [$inst getName] -> index
    set want [expr {$index < 4 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
      fail "[$inst getName] is [$inst getOrient], not $want"
    }
    set box [$inst getBBox]
    dict lappend rows [expr {$index < 4 ? "north" : "south"}] [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] [$inst getName]]
  }
  foreach row {north south} {
    set tiles [lsort -real -index 0 [dict get $rows $row]]
    for {set k 1} {$k < [llength $tiles]} {incr k} {
      set gap [expr {[lindex $tiles $k 0] - [lindex $tiles $k-1 1]}]
      if {$gap > 12.0 || $gap < 0} {
        fail "channel of [format %.2f $gap] um before [lindex $tiles $k 4]"
      }
    }
  }
  set channel [expr {[lindex [dict get $rows north] 0 2] - [lindex [dict get $rows south] 0 3]}]
  if {$channel > 12.0 || $channel < 0} {
    fail "center channel of [format %.2f $channel] um"
  } else {
    pass "tiles in two rows, center channel [format %.2f $channel] um"
  }
  set channel_low [expr {$center - 6}]
  set channel_high [expr {$center + 6}]

  # memories
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fake* $master]} continue
    set box [$inst getBBox]
    if {[string match u_wseq.* [$inst getName]]} {
      set want "MY west"
      set have "[$inst getOrient] [expr {[$box xMin] == [$core xMin] ? "west" : "inside"}]"
    } else {
      set want "R0 east"
      set have "[$inst getOrient] [expr {[$box xMax] == [$core xMax] ? "east" : "inside"}]"
    }
    if {$have ne $want} {
      fail "[$inst getName] is $have, not $want"
    } else {
      pass "[$inst getName] $have"
    }
  }

  # keep-outs: no cell within 2 um of a macro or in a gap between tiles
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 2]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach row {north south} {
    set tiles [lsort -real -index 0 [dict get $rows $row]]
    for {set k 1} {$k < [llength $tiles]} {incr k} {
      lappend keepouts [lmap value [list [lindex $tiles $k-1 1] [lindex $tiles $k 2] [lindex $tiles $k 0] [lindex $tiles $k 3]] { ord::microns_to_dbu $value }]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] lies in a keep-out"
        }
        break
      }
    }
  }
  if {!$intruders} {
    pass "keep-outs clear"
  }

  # pins
  set before $failures
  expect_side core_clk north [expr {$middle - 5}] [expr {$middle + 5}]
  expect_side reg_clk north [expr {$middle - 5}] [expr {$middle + 5}]
  expect_side in_* west $channel_low $channel_high
  expect_side out_* east $channel_low $channel_high
  foreach pattern {s_axi_* core_rst_n reg_rst_n scan_* test_mode} {
    expect_side $pattern north
  }
  if {$failures == $before} {
    pass "pins on their sides"
  }

  # root clock gates at the die center
  set before $failures
  foreach inst [$block getInsts] {
    if {[string match u_clkrst.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set distance [expr {hypot([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $middle, [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $center)}]
      if {$distance > 15} {
        fail "root gate [$inst getName] lies [format %.1f $distance] um from the die center"
      }
    }
  }
  if {$failures == $before} {
    pass "root clock gates at the die center"
  }

  # tiles' chains straight to the ports, then the top's own
  set before $failures
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlc_tile"} continue
    regexp {u_tile_([0-9]+)$} [$inst getName] -> index
    foreach k {0 1} {
      set port [expr {2 * $index + $k}]
      lassign [source_of [[$block findBTerm scan_out\[$port\]] getNet]] net driver
      if {$driver eq "NULL" || [$driver getInst] ne $inst || [[$driver getMTerm] getName] ne "scan_out\[$k\]"} {
        fail "scan_out\[$port\] is not [$inst getName]/scan_out\[$k\]"
      }
      lassign [source_of [[$inst findITerm scan_in\[$k\]] getNet]] net driver
      if {$driver ne "NULL" || [lindex [$net getBTerms] 0] ne [$block findBTerm scan_in\[$port\]]} {
        fail "scan_in\[$port\] does not reach [$inst getName]/scan_in\[$k\]"
      }
    }
  }
  if {$failures == $before} {
    pass "tiles' chains on scan ports 0 to 15"
  }
  foreach index {16 17 18} {
    expect_chain $index 10 core_clk
  }
  expect_chain 19 10 reg_clk
}

# every flop in a chain
set loose 0
foreach flop $flops {
  if {![info exists chained([$flop getName])]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are in no chain"
} else {
  pass "all [llength $flops] scan flops chained"
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
} else {
  pass "placement legal"
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins not on a supply net"
} else {
  pass "supply pins connected"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
