# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# no port drivers in the views
set ::timing_views 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(VIEWS_DIR)
file mkdir $views
set name [dict get {WC slow TC typical BC fast} $corner]
write_timing_model -library_name $::env(DESIGN_NAME)_$name $views/$::env(DESIGN_NAME)_$name.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
