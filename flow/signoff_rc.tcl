# extraction by sign-off's rules, for the repair after routing
# The router's own extraction gave the top's long clock trunks other wire
# delays than the sign-off extraction on the same routes (2.6 to 2.9 ps at
# each of two core_clk trunks into bank 0's gate), and the bank inputs read
# 7.3 ps better in hold at FF than sign-off (run agreement-01). This script
# extracts as sign-off does: the kit's rules, one process corner, and the
# platform's via resistances on the cut layers.
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# via resistance, kohm in the platform's values, ohm in the database
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_SPEF)
