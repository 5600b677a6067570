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
