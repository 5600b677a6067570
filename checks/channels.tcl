set platform $::env(FLOW_HOME)/platforms/asap7
set limit 12.0
set tile_master [expr {[info exists ::env(TILE_MASTER)] ? $::env(TILE_MASTER) : "nlc_tile"}]

foreach name {DEF TILE_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL channels: no file given in $name or the file is missing"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set box [$inst getBBox]
  lappend tiles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
}
if {[llength $tiles] < 2} {
  puts "FAIL channels: [llength $tiles] instances of $tile_master in $::env(DEF)"
  exit 1
}

# rows are tiles that overlap in y
set rows {}
foreach tile [lsort -real -index 1 $tiles] {
  set last [expr {[llength $rows] - 1}]
  if {$last >= 0 && [lindex $tile 1] < [lindex $rows $last end 3]} {
    lset rows $last end+1 $tile
  } else {
    lappend rows [list $tile]
  }
}

set widths {}
set failures 0
proc channel {width where} {
  global limit widths failures
  lappend widths $width
  if {$width > $limit || $width < 0} {
    puts "FAIL channel of [format %.2f $width] um $where"
    incr failures
  } else {
    puts "channel of [format %.2f $width] um $where"
  }
}

# between neighbours in a row
foreach row $rows {
  set row [lsort -real -index 0 $row]
  for {set k 1} {$k < [llength $row]} {incr k} {
    set left [lindex $row $k-1]
    set right [lindex $row $k]
    channel [expr {[lindex $right 0] - [lindex $left 2]}] "between [lindex $left 4] and [lindex $right 4]"
  }
}

# between rows, where the tiles face each other
for {set k 1} {$k < [llength $rows]} {incr k} {
  set below [lindex $rows $k-1]
  set above [lindex $rows $k]
  set top_of_below [tcl::mathfunc::max {*}[lmap tile $below { lindex $tile 3 }]]
  set bottom_of_above [tcl::mathfunc::min {*}[lmap tile $above { lindex $tile 1 }]]
  channel [expr {$bottom_of_above - $top_of_below}] "between rows $k and [expr {$k + 1}] from the south"
}

set widest [tcl::mathfunc::max {*}$widths]
if {$failures} {
  puts "FAIL channels: $failures of [llength $widths] channels over $limit um or overlapping"
  exit 1
}
puts "channels: [llength $tiles] tiles in [llength $rows] rows, widest channel [format %.2f $widest] um, at most $limit um"
