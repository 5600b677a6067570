set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set half_channel [expr {$::env(CENTER_CHANNEL) / 2}]

proc snap {value grid} {
  expr {$grid * floor($value / $grid)}
}

# tiles
# u_tile_0..3 form the north row, mirrored about x so that their inputs face
# the center channel; u_tile_4..7 the south row as drawn. Corners snap down to
# 1.728 um across and 2.16 um up to keep the tiles' pins on the top's tracks.
set tile [[ord::get_db] findMaster nlc_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set pitch [expr {$tile_width + $::env(TILE_GAP)}]
set left [snap [expr {$middle - (4 * $tile_width + 3 * $::env(TILE_GAP)) / 2}] 1.728]
set north_y [snap [expr {$center + $half_channel}] 2.16]
set south_y [expr {$north_y - $::env(CENTER_CHANNEL) - $tile_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlc_tile"} continue
  regexp {u_tile_([0-9]+)$} [$inst getName] -> index
  set x [expr {$left + ($index % 4) * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  }
}

# memories
# The weight banks stand on the west edge, mirrored so that their pins face
# east, one on each side of the center channel. The capture memory and the
# delay line stand on the east edge with their pins towards the collector.
# All sit on the tiles' 2.16 um grid up the die.
set above $north_y
set below [expr {$north_y - $::env(CENTER_CHANNEL)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  switch -glob -- "$master [$inst getName]" {
    "fakeram_256x128 u_wseq.u_bank_0*" {
      place_macro -macro_name [$inst getName] -location [list $core_left $above] -orientation MY
    }
    "fakeram_256x128 u_wseq.u_bank_1*" {
      place_macro -macro_name [$inst getName] -location [list $core_left [snap [expr {$below - $height}] 2.16]] -orientation MY
    }
    "fakeram_256x128 u_capture.*" {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $above] -orientation R0
    }
    "fakeregfile_64x64 u_delay.*" {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] [snap [expr {$below - $height}] 2.16]] -orientation R0
    }
  }
}

# every macro placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 931 "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
  }
}
