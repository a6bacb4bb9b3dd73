source flow/veq_top/setup.tcl
source flow/veq_top/settings.tcl

read_db $top_build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/veq_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# As at placement, the keep-out ring around the sensor gets no capacity on M2 to M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [[$block findInst u_sensor] getBBox]
set keepout [list [expr {double([$sensor xMin]) / $dbu - 5.0}] [expr {double([$sensor yMin]) / $dbu - 5.0}] \
  [expr {double([$sensor xMax]) / $dbu + 5.0}] [expr {double([$sensor yMax]) / $dbu + 5.0}]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment $keepout -layer $layer -adjustment 1.0
}
global_route -congestion_iterations 30 -congestion_report_file $top_build/route_congestion.rpt -verbose

# REPAIR ON THE ROUTE'S PARASITICS
# The tree step repairs on placement parasitics, and the routed spine wires are longer than their estimate, so
# setup and hold are repaired again at both corners before the detailed route. Only the nets that the repair
# changes are routed again.
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, so the constraints are read again
# once the routed estimates decide which register that is.
read_sdc constraints/veq_top_func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -skip_pin_swap
# Hold is repaired 30 ps above zero: with 10 ps here the extracted route of the build of commit 2f300a7 read
# -7.5 ps at FF on 58 endpoints, and the ECO round that then put hold buffers into the routed top left 121
# markers in the crowded rows west of the spine.
repair_timing -hold -hold_margin 30
detailed_placement -max_displacement {2000 200}
check_placement -verbose
global_route -end_incremental -congestion_report_file $top_build/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILL
# After the repair, whose buffers the legalizer could not place between fill cells. Both threshold
# flavours are placed, so both sets of fill are offered.
set fill {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# DETAILED ROUTE
detailed_route -output_drc $top_build/route_drc.rpt -droute_end_iter 40 -verbose 1
write_db $top_build/route.odb
