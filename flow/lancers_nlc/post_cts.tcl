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

# feeder input registers on a branch at the mean
# The in_ ports' hold counts from the mean arrival, and the builder hangs
# these registers deep at the west edge. Their leaves are cloned for them
# alone under a head buffer beside them, fed from the tree by a buffer
# halfway to its tap or by the tap itself. The branch climbs the tree one
# buffer at a time from the old depth, and every choice of sizes is timed
# at both corners on the placement estimate. Of the choices within 5 ps of
# the mean at both corners, the earliest at the fast corner is kept, since
# the ports' hold is judged there, and otherwise the one nearest the mean
# at the worse corner. The paths from these registers keep 20 ps of hold or
# more, so a branch at the mean asks for no repair behind them (run
# branch-01).
set input_pins [get_pins {u_feeder.pair_data*/CLK u_feeder.pair_valid*/CLK u_feeder.pair_train*/CLK}]
if {[llength $input_pins] != 67} {
  utl::error FLW 967 "[llength $input_pins] feeder input registers found, 67 expected"
}

proc input_branch_gap {pins corner} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
      utl::error FLW 967 "no core_clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins] - [mean_clock_arrival core_clk $corner]}
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc in_microns {point} {
  lmap value $point {ord::dbu_to_microns $value}
}

# the net above a clock net's driver, or NULL at a port or a gate
proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return NULL
  }
  [[$driver getInst] findITerm A] getNet
}

proc buffer_master {name} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_R
}

set block [ord::get_db_block]
set start_fast [input_branch_gap $input_pins fast]
set start_slow [input_branch_gap $input_pins slow]

# one clone of each leaf
set groups {}
foreach pin $input_pins {
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set old_drivers {}
set leaves {}
dict for {net pins} $groups {
  lappend old_drivers [[[$block findNet $net] getFirstOutput] getInst]
  set location [centroid [lmap pin $pins {[$block findITerm [get_full_name $pin]] getInst}]]
  set leaf [insert_buffer -buffer_cell BUFx5_ASAP7_75t_R -load_pins $pins -location [in_microns $location] \
    -buffer_name input_leaf -net_name input_leaf]
  lappend leaves [$block findInst [get_full_name $leaf]]
}

# head and halfway buffer, first on the net above the old leaves
set tap [[[lindex $old_drivers 0] findITerm A] getNet]
foreach leaf $leaves {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $tap
}
set clones [centroid $leaves]
set head [insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins [lmap leaf $leaves {get_pins [$leaf getName]/A}] \
  -location [in_microns $clones] -buffer_name input_head -net_name input_head]
set head [$block findInst [get_full_name $head]]
set halfway [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$head getName]/A] \
  -location [in_microns $clones] -buffer_name input_branch -net_name input_branch]
set halfway [$block findInst [get_full_name $halfway]]

# empty old leaves go
foreach driver [lsort -unique $old_drivers] {
  set net [[$driver findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

proc place_halfway {halfway tap clones} {
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  $halfway setLocation [expr {([lindex $clones 0] + $x) / 2}] [expr {([lindex $clones 1] + $y) / 2}]
  set input [$halfway findITerm A]
  $input disconnect
  $input connect $tap
  detailed_placement
}

# A net that clocks a memory gate takes the branch only where every memory
# behind it still meets the terms that placed its gate (memory_clocks.tcl),
# because the branch's load there delays the memory's clock against its
# inputs. Passed over, the nets that the gates moved up to can leave no tap
# near the mean (run reset-01).
set ::gate_memories {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set clock_pin ""
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
    } else {
      lappend data_pins $pin
    }
  }
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  while {[string match BUF* [get_property $gate ref_name]]} {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input"]] -filter "direction == output"]]
  }
  set drivers {}
  foreach pin [direct_drivers $data_pins] {
    if {[fast_arrival $pin] ne ""} {
      lappend drivers $pin
    }
  }
  dict lappend ::gate_memories [get_full_name $gate] [list $clock_pin $data_pins $drivers]
}

proc memory_gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[string match *.u_gate.u_icg [[$iterm getInst] getName]]} {
      lappend gates [[$iterm getInst] getName]
    }
  }
  return $gates
}

proc memories_meet {gates} {
  foreach gate $gates {
    if {![dict exists $::gate_memories $gate]} {
      return 0
    }
    foreach memory [dict get $::gate_memories $gate] {
      lassign $memory clock_pin data_pins drivers
      if {[memory_hold $data_pins] < $::env(MEMORY_HOLD_SLACK)} {
        return 0
      }
      if {[llength $drivers] && [memory_offset $clock_pin $drivers] > 0} {
        return 0
      }
    }
  }
  return 1
}

# The head hangs from the halfway buffer, or straight from the tap where
# the halfway buffer would make the branch late.
proc use_halfway {halfway head tap cell} {
  set input [$head findITerm A]
  set halfway_input [$halfway findITerm A]
  $input disconnect
  $halfway_input disconnect
  if {$cell eq "none"} {
    $input connect $tap
  } else {
    $halfway swapMaster [buffer_master $cell]
    $halfway_input connect $tap
    $input connect [[$halfway findITerm Y] getNet]
  }
}

# climb and size
set branch_limit 5.0
set best ""
set early ""
set taps 0
while {$tap ne "NULL"} {
  set gates [memory_gates_on $tap]
  place_halfway $halfway $tap $clones
  incr taps
  set latest -1e9
  foreach halfway_cell {none BUFx2 BUFx3 BUFx4 BUFx6f} {
    use_halfway $halfway $head $tap $halfway_cell
    foreach head_cell {BUFx2 BUFx3 BUFx4} {
      $head swapMaster [buffer_master $head_cell]
      foreach leaf_cell {BUFx2 BUFx3 BUFx5 BUFx8} {
        foreach leaf $leaves {
          $leaf swapMaster [buffer_master $leaf_cell]
        }
        estimate_parasitics -placement
        set fast [input_branch_gap $input_pins fast]
        set slow [input_branch_gap $input_pins slow]
        set worst [expr {max(abs($fast), abs($slow))}]
        set latest [expr {max($latest, $fast)}]
        if {[llength $gates] && ![memories_meet $gates]} {
          continue
        }
        if {$best eq "" || $worst < [lindex $best 0]} {
          set best [list $worst $tap $halfway_cell $head_cell $leaf_cell]
        }
        if {$worst <= $branch_limit && ($early eq "" || $fast < [lindex $early 0])} {
          set early [list $fast $tap $halfway_cell $head_cell $leaf_cell]
        }
      }
    }
  }
  if {$latest < -$branch_limit} {
    break
  }
  set tap [upper_net $tap]
}

if {$best eq ""} {
  utl::error FLW 967 "no tap for the input registers' branch keeps the memories' hold"
}
if {$early ne ""} {
  set best $early
}
lassign $best rank tap halfway_cell head_cell leaf_cell
place_halfway $halfway $tap $clones
use_halfway $halfway $head $tap $halfway_cell
if {$halfway_cell eq "none"} {
  set net [[$halfway findITerm Y] getNet]
  odb::dbInst_destroy $halfway
  odb::dbNet_destroy $net
}
$head swapMaster [buffer_master $head_cell]
foreach leaf $leaves {
  $leaf swapMaster [buffer_master $leaf_cell]
}
detailed_placement
estimate_parasitics -placement
set fast [input_branch_gap $input_pins fast]
set slow [input_branch_gap $input_pins slow]
utl::info FLW 968 "[llength $input_pins] input registers on [llength $leaves] $leaf_cell leaves, a $head_cell head and a $halfway_cell from [$tap getName] ($taps taps timed): [format %+.1f $fast] ps against the mean at the fast corner, [format %+.1f $slow] ps at the slow, from [format %+.1f $start_fast] and [format %+.1f $start_slow] ps"
if {max(abs($fast), abs($slow)) > $branch_limit} {
  utl::warn FLW 969 "the input registers' branch ends more than $branch_limit ps from the mean"
}

source flow/post_cts.tcl
