set platform $::env(FLOW_HOME)/platforms/asap7
set limit 32.0

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "FAIL slvt_share: no layout given in DEF or the file is missing"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# standard cells by threshold, physical-only cells left out
set cells 0
set slvt 0
set count {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
    puts "FAIL slvt_share: [$inst getName] is a $name, of no known threshold"
    exit 1
  }
  incr cells
  dict incr count $vt
  if {$vt eq "SL"} {
    incr slvt
  }
}
if {!$cells} {
  puts "FAIL slvt_share: [$::env(DEF)] holds no standard cell"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set design [[ord::get_db_block] getName]
puts "$design: $cells cells, by threshold [lsort -stride 2 -index 0 $count]"
if {$share > $limit} {
  puts "FAIL slvt_share $design: SLVT [format %.1f $share]% of cells, over $limit%"
  exit 1
}
puts "slvt_share $design: SLVT [format %.1f $share]% of cells, at most $limit%"
