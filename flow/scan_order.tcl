# scan chains ordered by clock leaf
# The chains are stitched by location at placement, before the tree exists,
# so consecutive flops can hang on different leaves of the tree, and every
# such link asks for hold repair in shift mode. Once the tree is built, each
# chain of this level (SCAN_CHAINS) keeps its flops, its first and its last,
# but visits the others leaf by leaf: the leaves in the order in which the
# stitched chain first reaches them, and the flops of one leaf in their
# stitched order. Every link then joins two flops of one leaf, except the one
# from each leaf to the next.
# Each scan input is joined straight to the previous flop's QN net, and the
# buffers and inverter pairs that repair had put on the old links go once
# they drive nothing.
#
# Where SCAN_LINK_FLOOR is set (ps), the leaves are not taken in stitched
# order but one after the other from where the chain stands: the nearest
# leaf whose link keeps its clock gain at or above the floor, else the leaf
# with the best gain. The gain is the launch leaf's early arrival less the
# capture leaf's late arrival at the fast corner, plus the pessimism that the
# two share above their common buffer. A leaf is entered at whichever of its
# end flops is nearer. Links from an early leaf into a later one, and those
# between gated branches, meet hold only narrowly, and the repair after the
# tree pads such links as well as those that miss.
set block [ord::get_db_block]

# the flop or port that drives a scan input, through buffers and inverters,
# which are noted
set ::on_links {}
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [lindex [$net getBTerms] 0] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $inverted]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list NULL $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    lappend ::on_links $inst
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list NULL $inverted]
}

# successor of each flop or scan input port
set next [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [scan_source [$inst findITerm SI]] source inverted
  if {$source eq "NULL" || $inverted} continue
  dict set next [$source getName] $inst
}

# clock gain of links between leaves
# A tree buffer can show no arrival (---) at the fast corner: it is then
# passed over when the shared part of two paths is sought.
proc clock_edges {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  foreach {-> early late} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

set ::tree_arrival [dict create]
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {![dict exists $::tree_arrival $port]} {
        dict set ::tree_arrival $port [clock_edges [get_ports $port]]
      }
      lappend path $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pin [$inst getName]/[[$driver getMTerm] getName]
    if {![dict exists $::tree_arrival $pin]} {
      dict set ::tree_arrival $pin [clock_edges [get_pins $pin]]
    }
    lappend path $pin
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $path
}

proc link_gain {from to} {
  foreach leaf [list [lindex $from 0] [lindex $to 0]] {
    if {![llength [dict get $::tree_arrival $leaf]]} {
      utl::error FLW 986 "no rising clock arrival at $leaf"
    }
  }
  set launch [lindex [dict get $::tree_arrival [lindex $from 0]] 0]
  set capture [lindex [dict get $::tree_arrival [lindex $to 0]] 1]
  set shared 0.0
  foreach pin $from {
    if {[lsearch -exact $to $pin] >= 0 && [llength [dict get $::tree_arrival $pin]]} {
      lassign [dict get $::tree_arrival $pin] early late
      set shared [expr {$late - $early}]
      break
    }
  }
  return [expr {$launch - $capture + $shared}]
}

proc manhattan {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set floor ""
if {[info exists ::env(SCAN_LINK_FLOOR)] && $::env(SCAN_LINK_FLOOR) ne ""} {
  set floor $::env(SCAN_LINK_FLOOR)
  estimate_parasitics -placement
}

set moved 0
foreach entry $::env(SCAN_CHAINS) {
  lassign $entry clock first count
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first + $k}]
    set port scan_in\[$index\]
    if {![dict exists $next $port]} {
      utl::error FLW 981 "chain $index: no flop follows $port"
    }
    # the stitched order
    set chain {}
    set at $port
    while {[dict exists $next $at]} {
      set inst [dict get $next $at]
      lappend chain $inst
      set at [$inst getName]
      if {[llength $chain] > 100000} {
        utl::error FLW 982 "chain $index does not end"
      }
    }
    # leaf by leaf, between the same first and last flops
    set leaves {}
    foreach inst [lrange $chain 1 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $inst
    }
    # leaf by leaf from where the chain stands
    set under 0
    if {$floor ne ""} {
      set paths [dict create]
      foreach leaf [dict keys $leaves] {
        dict set paths $leaf [tree_path [$block findNet $leaf]]
      }
      set tail [lindex $chain 0]
      set tail_path [tree_path [[$tail findITerm CLK] getNet]]
      set left [dict keys $leaves]
      set visits [dict create]
      while {[llength $left]} {
        set near ""
        set near_distance Inf
        set best ""
        set best_gain -Inf
        foreach leaf $left {
          set gain [link_gain $tail_path [dict get $paths $leaf]]
          if {$gain > $best_gain} {
            lassign [list $leaf $gain] best best_gain
          }
          if {$gain < $floor} continue
          set insts [dict get $leaves $leaf]
          foreach flops [list $insts [lreverse $insts]] {
            set distance [manhattan $tail [lindex $flops 0]]
            if {$distance < $near_distance} {
              lassign [list $leaf $flops $distance] near near_flops near_distance
            }
          }
        }
        if {$near eq ""} {
          set near $best
          set near_flops [dict get $leaves $best]
          incr under
        }
        dict set visits $near $near_flops
        set left [lsearch -all -inline -not -exact $left $near]
        set tail_path [dict get $paths $near]
        set tail [lindex $near_flops end]
      }
      set leaves $visits
    }
    set ordered [concat [lindex $chain 0] {*}[dict values $leaves] [lindex $chain end]]
    if {[llength $ordered] != [llength $chain]} {
      utl::error FLW 983 "chain $index: [llength $chain] flops stitched, [llength $ordered] ordered"
    }
    set from [[lindex $ordered 0] findITerm QN]
    set from [$from getNet]
    foreach inst [lrange $ordered 1 end] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $from} {
        $si disconnect
        $si connect $from
        incr moved
      }
      set from [[$inst findITerm QN] getNet]
    }
    utl::info FLW 984 "chain $index: [llength $ordered] flops on [dict size $leaves] leaves"
    if {$floor ne ""} {
      utl::info FLW 987 "chain $index: $under links between leaves under the clock gain floor of $floor ps"
    }
  }
}

# buffers and inverters that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  set left {}
  foreach inst [lsort -unique $::on_links] {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        }
      }
    }
    if {$used} {
      lappend left $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
  set ::on_links $left
}
utl::info FLW 985 "scan inputs moved: $moved; buffers and inverters removed: $removed"
