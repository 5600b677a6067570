# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block is extracted before the constraints are read, because its
# port budgets count from the tree's mean arrival.
set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
if {$routed} {
  source flow/route_rc.tcl
  read_route_rc views_$corner
  set ::clock_tree_built 1
}

# no port drivers in the views
set ::timing_views 1
read_sdc $::env(LEVEL_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set views $::env(VIEWS_DIR)
file mkdir $views
set name [dict get {WC slow TC typical BC fast} $corner]
write_timing_model -library_name $::env(DESIGN_NAME)_$name $views/$::env(DESIGN_NAME)_$name.lib
if {$corner eq "WC"} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # obstructions clipped to the outline
  # A pin that stands out over an edge (core_clk) widens the bloated
  # obstructions with it, and they then shut in every pin of that edge from
  # outside.
  set file [open $lef]
  set text [read $file]
  close $file
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
  set inside 0
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
      set line "$head[expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]$tail"
    }
    lappend lines $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $lines \n]
  close $file
}
