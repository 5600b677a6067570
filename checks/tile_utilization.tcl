set platform $::env(FLOW_HOME)/platforms/asap7
# the target is held to within a point either way
set target 58.0
set band 1.0

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "FAIL tile_utilization: no layout given in DEF or the file is missing"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  puts "FAIL tile_utilization: [$block getName] has no core area (no rows)"
  exit 1
}

# logic, taps, clock tree and repair buffers; fill and decap left out
set area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "FAIL tile_utilization: [$inst getName] is a macro, which a tile does not hold"
    exit 1
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

if {!$cells} {
  puts "FAIL tile_utilization: [$block getName] holds no standard cell"
  exit 1
}

set utilization [expr {100.0 * $area / $core_area}]
puts "[$block getName]: $cells cells and $taps taps, [format %.1f $area] um2 on a core of [format %.1f $core_area] um2"
if {abs($utilization - $target) > $band} {
  puts "FAIL tile_utilization [$block getName]: [format %.2f $utilization]%, outside [format %.2f [expr {$target - $band}]] to [format %.2f [expr {$target + $band}]]%"
  exit 1
}
puts "tile_utilization [$block getName]: [format %.2f $utilization]%, within [format %.2f [expr {$target - $band}]] to [format %.2f [expr {$target + $band}]]%"
