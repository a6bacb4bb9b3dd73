# SCAN FLOPS
# Every register becomes SDFHx1 with SE on scan_en, since scan_replace fails on ASAP7. DFFHQN and SDFH both have
# QN only, so the swap keeps the function exactly while scan_en is 0. SI stays open until the chains are stitched
# after global placement. The odb has no swap between masters of different pins, so each register is created
# anew under its own name. Registers matching VEQ_SCAN_EXCLUDE (the top's reset synchronizer) are left alone.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(VEQ_SCAN_EXCLUDE)] ? $::env(VEQ_SCAN_EXCLUDE) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {![string match DFFHQN* $master]} { error "[$inst getName] is a $master, which has no scan equivalent here" }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped registers now SDFHx1_ASAP7_75t_R, $kept left as they were"
