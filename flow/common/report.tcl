# Timing, clock tree and size of a partition at both corners, from the flow's database of one stage.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(VEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database has its extraction in a SPEF, read once for each corner.
set parasitics [expr {[info exists ::env(VEQ_PARASITICS)] ? $::env(VEQ_PARASITICS) : "placement"}]
# Clock wires are estimated as M5, as the tree step does.
set_wire_rc -clock -layer M5
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  *.spef {
    set spef [file join [file dirname $::env(VEQ_ODB)] $parasitics]
    foreach corner {slow fast} { read_spef -corner $corner $spef }
  }
}
set ::clock_tree_built [expr {[info exists ::env(VEQ_TREE)] && $::env(VEQ_TREE)}]
read_sdc $::env(VEQ_SDC)

# TIMING
# Setup is judged at SS and hold at both corners. report_wns and report_tns take the worst over the corners.
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 -format full

# CLOCK TREE
# Insertion delay from the clk pin to every register and macro clock pin, at each corner.
# The figures are the midpoints of early and late arrival that the port budgets use, less the arrival at the clk
# pin itself, which is the port driver's share.
if {$::clock_tree_built} {
  set pin_arrival {}
  dict for {key time} [::clock_arrival::edges [lindex [[sta::find_pin clk] vertices] 0] rise max] {
    dict set pin_arrival [lindex $key 1] $time
  }
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    set kind [expr {[string match fake* [[[$pin instance] cell] name]] ? "macro" : "register"}]
    dict for {corner time} $corners {
      dict lappend groups "$kind $corner" [expr {($time - [dict get $pin_arrival $corner]) * 1e12}]
    }
  }
  dict for {key values} $groups {
    set values [lsort -real $values]
    puts [format "insertion %-15s %5d pins, %6.1f to %6.1f ps, mean %6.1f ps, clk pin at %5.1f ps" $key \
      [llength $values] [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {[dict get $pin_arrival [lindex $key 1]] * 1e12}]]
  }
}

# SIZE
set block [ord::get_db_block]
set counts {}
set area 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} continue
  if {![$master isBlock]} { incr logic }
  foreach group {SDFH DFF ICG} {
    if {[string match $group* $name]} { dict incr counts $group }
  }
  foreach vt {_SL _L _R} {
    if {[string match *$vt $name]} { dict incr counts $vt; break }
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "cells: $logic without taps, [dict get $counts SDFH] scan flops, [expr {[dict exists $counts DFF] ? [dict get $counts DFF] : 0}] other flops,\
  [dict get $counts ICG] clock gates"
foreach vt {_R _L _SL} {
  set number [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  puts [format "threshold %s: %d cells, %.1f%%" $vt $number [expr {100.0 * $number / $logic}]]
}
puts [format "utilization: %.1f%% of %.2f x %.2f um" [expr {100.0 * $area / [$core dx] / [$core dy]}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
