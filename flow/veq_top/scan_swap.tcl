# SCAN FLOPS
# Every register of the top becomes SDFHx1 with SE on scan_en. The two flops of the reset synchronizer keep
# their asynchronous reset and stay out of the chains. As in the partitions, each register is created anew
# under its own name, because odb swaps masters only between cells with the same pins.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {[string match {u_reset.sync_*} $name]} {
    lappend kept $name
    continue
  }
  if {![string match DFFHQN* $master]} {
    error "$name is a $master, which has no scan twin here"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN swap: $swapped registers now SDFHx1_ASAP7_75t_R, kept [llength $kept]: $kept"
if {[llength $kept] != 2} {
  error "expected the two reset synchronizer flops outside the chains, found [llength $kept]"
}
