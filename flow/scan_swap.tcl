# scan flops
# Every DFFHQN becomes the SDFH of its size and threshold under the same name,
# and its scan enable joins the scan_en port at once. The SDFH has two pins
# more, so the flop is made anew rather than given another master.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "$swapped flops swapped for scan flops"

# The new flops are new objects to the timer: the constraints are read again,
# or groups and exceptions that name flops would be dropped.
read_sdc $::env(LEVEL_SDC)

# unscannable flops
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    utl::error FLW 903 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
