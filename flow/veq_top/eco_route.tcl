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

# CLOCK ROUTING RULE
# The tree gives its 40 gated and root nets a non-default rule of double spacing. A new router session reads
# their routed pin-access wires on M1 and M2 against that rule: on the routed top of the build of commit 27c1e02,
# detailed_route with nothing changed read markers on those nets alone, and none with the rule taken off. The
# ECO keeps the routed clock wires as they are, so the rule is taken off for its route.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "ECO: clock routing rule taken off $cleared nets"
