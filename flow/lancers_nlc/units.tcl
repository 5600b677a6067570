# Units that the placer would pull away from their place in the plan are held
# to regions: inclusive ones, which other cells may share.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set center [expr {([$die yMin] + [$die yMax]) / 2}]
set half_channel [ord::microns_to_dbu [expr {$::env(CENTER_CHANNEL) / 2}]]

proc hold_to {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 942 "[llength $insts] cells held to $name"
}

# root clock gates
# The gates in u_clkrst and the registers that drive their enables sit where
# the center channel crosses the middle gap between the tiles, so that every
# tile's clock leaves the root at one point.
set reach [ord::microns_to_dbu 10]
set gates {}
foreach inst [$block getInsts] {
  if {![string match u_clkrst.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
    lappend gates [$driver getInst]
  }
}
if {![llength $gates]} {
  utl::error FLW 944 "no clock gate in u_clkrst"
}
hold_to root_gates [list [expr {$middle - $reach}] [expr {$center - $half_channel}] [expr {$middle + $reach}] [expr {$center + $half_channel}]] $gates

# input registers
# The feeder's first stage samples in_* and sits at the west end of the center
# channel, beside the pins, since the port leaves it only 0.4 ns.
set reach [ord::microns_to_dbu 20]
set inputs {}
foreach inst [$block getInsts] {
  if {[string match u_feeder.pair_* [$inst getName]]} {
    lappend inputs $inst
  }
}
if {![llength $inputs]} {
  utl::error FLW 943 "no input register u_feeder.pair_*"
}
hold_to input_registers [list [$core xMin] [expr {$center - $half_channel}] [expr {[$core xMin] + $reach}] [expr {$center + $half_channel}]] $inputs
