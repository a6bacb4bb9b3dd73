# Placed timing and size of a partition, at both corners, from the flow's own constraints.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(VEQ_ODB)
read_sdc $::env(VEQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
# Setup is judged at SS and hold at both corners. report_wns and report_tns take the worst over the corners.
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 -format full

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
