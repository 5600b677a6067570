# Each entry of SCAN_CHAINS is {clock first count}: that clock's scan flops are
# cut into count columns, and chain k of them runs from scan_in[first + k] to
# scan_out[first + k], snaking from the north edge down. Each entry of
# SCAN_BLOCKS is {instance first count}: the chains of a hardened block, which
# go straight to the ports from first on.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 4.32]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "no port $name"
  }
  return [$bterm getNet]
}

# The RTL ties scan_out low: the port takes the chain's end, and the tie and
# port buffers that drove it go once they drive nothing else.
proc drive_scan_out {index net} {
  set out [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      utl::error FLW 914 "scan_out\[$index\] was driven by [$driver getName], not by a tie"
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $input
  }
}

# chains of this level's flops
foreach entry $::env(SCAN_CHAINS) {
  lassign $entry clock first count

  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    lappend found [$block findInst [get_full_name $cell]]
  }

  # The timer's clock network is not brought up to date for flops made in
  # this session (the spares), so those on the clock port's net are added.
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ni $found} {
      lappend found [$iterm getInst]
    }
  }

  set flops {}
  foreach inst $found {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  if {[llength $flops] < $count} {
    utl::error FLW 912 "$clock has [llength $flops] scan flops for $count chains"
  }
  set flops [lsort -integer -index 0 $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]

  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]

    # snake through bands of rows, north to south
    set keyed {}
    foreach flop $column {
      lassign $flop x y inst
      set row [expr {-($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set chain [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $flop 2 }]

    # A chain must not end on a flop that samples a port, which may be a
    # synchronizer's first stage.
    set last [lindex $chain end]
    if {[llength [[[$last findITerm D] getNet] getBTerms]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set index [expr {$first + $k}]
    set from [port_net scan_in\[$index\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $from
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set from [$output getNet]
    }
    drive_scan_out $index $from
    utl::info FLW 913 "chain $index on $clock: [llength $chain] flops"
  }
}

# chains of hardened blocks
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach entry $::env(SCAN_BLOCKS) {
    lassign $entry name first count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 915 "no block $name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set index [expr {$first + $k}]
      set scan_in [$inst findITerm scan_in\[$k\]]
      $scan_in disconnect
      $scan_in connect [port_net scan_in\[$index\]]

      set scan_out [$inst findITerm scan_out\[$k\]]
      set net [$scan_out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan_out_$k]
        $scan_out connect $net
      }
      drive_scan_out $index $net
      utl::info FLW 916 "chain $index through $name"
    }
  }
}
