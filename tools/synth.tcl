set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner
# LVT comes first and sets the time unit (ps); the three thresholds mix freely.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells kept out
# Every flop must have an SDFH twin for the scan swap, so only DFFHQN stays.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}

# For a metal-only change the logic is built of the spares' kinds alone.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
  set_dont_use {*_ASAP7_75t_*}
  unset_dont_use $::env(SYNTH_CELLS)
}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A level may be built for a longer period than its constraints give, and
# brought to them in layout by threshold voltage (SYNTH_PERIOD, in ps).
if {[info exists ::env(SYNTH_PERIOD)] && $::env(SYNTH_PERIOD) ne ""} {
  synthesize -stages $out/stages -period $::env(SYNTH_PERIOD)
} else {
  synthesize -stages $out/stages
}

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
