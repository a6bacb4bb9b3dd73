# Routing layers and the sensor keep-out for the top's route ECO, as route.tcl sets them: the keep-out ring
# around the sensor gets no capacity on M2 to M4.
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [[$block findInst u_sensor] getBBox]
set keepout [list [expr {double([$sensor xMin]) / $dbu - 5.0}] [expr {double([$sensor yMin]) / $dbu - 5.0}] \
  [expr {double([$sensor xMax]) / $dbu + 5.0}] [expr {double([$sensor yMax]) / $dbu + 5.0}]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment $keepout -layer $layer -adjustment 1.0
}
