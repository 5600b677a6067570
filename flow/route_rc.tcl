# routed wires as sign-off extracts them
# The layout goes out as DEF, the open extractor reads it with sign-off's
# rules (flow/signoff_rc.tcl), and the timer takes its SPEF at both corners.
proc read_route_rc {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set log $::env(LOG_DIR)/${name}_extraction.log
  if {[catch {exec env RC_LEFS=$lefs RC_DEF=$def RC_SPEF=$spef openroad -exit -no_splash -threads 1 \
      flow/signoff_rc.tcl > $log 2>@1} message]} {
    utl::error FLW 981 "extraction of $name failed: $message (see $log)"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 982 "extraction of $name wrote no parasitics (see $log)"
  }
  read_spef $spef
  file delete $def
  utl::info FLW 983 "$name: parasitics of sign-off's extraction read"
}
