read_lef $::env(TECH_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set tile [[ord::get_db] findMaster nlc_tile]
set bank [[ord::get_db] findMaster fakeram_256x128]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

# tile array
# Two rows of four tiles around the center channel, with the gaps of the
# configuration between the columns. The weight banks flank the same channel
# on the west edge, and the taller of the two sets the array's height.
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set array_width [expr {4 * $tile_width + 3 * $::env(TILE_GAP)}]
set tile_rows [expr {2 * $tile_height + $::env(CENTER_CHANNEL)}]
set bank_rows [expr {2 * $bank_height + $::env(CENTER_CHANNEL)}]
set array_height [expr {max($tile_rows, $bank_rows)}]

# die at 3:2
# Each side holds its memories and rows for their logic beside them. Both the
# memories and the tiles keep a 2 um halo, and a row under 14 um gets no tap,
# so the rows are given 16 um to stay above that after the tiles snap. The
# height is the row multiple nearest 3:2 once the width has snapped, and the
# north and south strips take half of what the array leaves each.
set margin 1.08
set halo 2.0
set side [expr {[ord::dbu_to_microns [$bank getWidth]] + 2 * $halo + 16 + $margin}]
set width [expr {1.728 * ceil(($array_width + 2 * $side) / 1.728)}]
set height [expr {2.16 * round($width / 1.5 / 2.16)}]
set strip [expr {($height - $array_height) / 2}]
set strip_least $::env(STRIP_HEIGHT)
if {$strip < $strip_least} {
  utl::error FLW 932 "strips of [format %.2f $strip] um at [format %.3f $width] x [format %.3f $height] um, under $strip_least um"
}

set outline [open $::env(OUTLINE_FILE) w]
puts $outline "# tile [format %.3f $tile_width] x [format %.3f $tile_height] um, array [format %.1f $array_width] x [format %.1f $array_height] um, strips [format %.2f $strip] um"
puts $outline "export DIE_AREA = 0 0 [format %.3f $width] [format %.3f $height]"
puts $outline "export CORE_AREA = $margin $margin [format %.3f [expr {$width - $margin}]] [format %.3f [expr {$height - $margin}]]"
close $outline
