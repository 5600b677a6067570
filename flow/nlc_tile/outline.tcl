foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# outline
# The core is the synthesized area x 1.25 over 0.58, which leaves room for scan,
# the clock tree and repair at 58% of the routed area, at 2:3 (width:height).
# The die snaps to 1.728 um across (sites, M5 and M7 tracks) and 4.32 um up
# (rows, M4 and M6 tracks), so that the top can place the tile on its grids.
set core [expr {$area * 1.25 / 0.58}]
set margin 1.08
set width [expr {1.728 * ceil((sqrt($core / 1.5) + 2 * $margin) / 1.728)}]
set height [expr {4.32 * ceil((1.5 * sqrt($core / 1.5) + 2 * $margin) / 4.32)}]

# frozen outline
# From the RTL freeze on, the outline comes from the routed area of the first
# full pass and no longer follows synthesis.
if {[info exists ::env(TILE_FROZEN_OUTLINE)]} {
  lassign $::env(TILE_FROZEN_OUTLINE) width height
}
if {[info exists ::env(TILE_CORE_MARGIN)]} {
  set margin $::env(TILE_CORE_MARGIN)
}

set outline [open $::env(OUTLINE_FILE) w]
puts $outline "# synthesized area [format %.1f $area] um2, core [format %.1f $core] um2"
puts $outline "export DIE_AREA = 0 0 [format %.3f $width] [format %.3f $height]"
puts $outline "export CORE_AREA = $margin $margin [format %.3f [expr {$width - $margin}]] [format %.3f [expr {$height - $margin}]]"
close $outline
