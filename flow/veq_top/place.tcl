source flow/veq_top/setup.tcl
source flow/veq_top/settings.tcl

read_db $top_build/floorplan.odb
read_sdc constraints/veq_top_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The partitions' views give their input pins no slew limit, so a long spine wire to a bank arrived with a
# slew of 1.1 ns while every driver was within its own limit. The flow holds every pin to 200 ps.
set_max_transition 200 [current_design]

# GLOBAL PLACEMENT
source flow/veq_top/guides.tcl
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
foreach inst $guided {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Chains 0 to 3 are the top's own, stitched by location from the west pins.
set ::env(VEQ_SCAN_CHAINS) 4
source flow/common/scan_stitch.tcl

# The RTL ties the top's scan_out ports low through one tie cell and three buffers, which drive nothing once
# the chains end there. Such cells are removed until none is left.
set block [ord::get_db_block]
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
        puts "SCAN removes [$inst getName] ($master), which drives nothing"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        break
      }
    }
  }
}

# PORT BUFFERS
# Every switching port gets a buffer of its own beside it, so that its load and the wire behind it are the
# die's and not the outside's; the clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
# The banks' dsp_ budget is 680 ps from the clock, and their views see only their own setup behind the pins, so
# the flow holds the top's share here as well, at 600 ps: the bound was set 50 ps inside the first budget of 650 ps
# because legalization and the incremental route after each repair added up to 80 ps on the longest wires to
# bank 2, and the routed top then reached 641.4 ps, from which the budget of 680 ps was derived. This bound is
# for repair only and is not part of the constraints.
set dispatch_pins [get_pins {u_bank*/dsp_*}]
set dispatch_bound 600
set_max_delay $dispatch_bound -from [all_registers -clock_pins] -to $dispatch_pins
repair_design
repair_timing -setup -skip_pin_swap -sequence "unbuffer,sizeup,swap,buffer"
unset_path_exceptions -from [all_registers -clock_pins] -to $dispatch_pins
detailed_placement -max_displacement {2000 200}
check_placement -verbose
optimize_mirroring

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $top_build/placed_wns.txt
report_tns -digits 1 >> $top_build/placed_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $top_build/placed_paths.txt
report_design_area

write_db $top_build/placed.odb

# GLOBAL ROUTE
# The route shows whether the spine holds the dispatch bus, the merged return and the responses. The sensor's
# keep-out ring gets no capacity on M2 to M4, so that the sensor nets climb to M5 before they cross it.
set block [ord::get_db_block]
set sensor [[$block findInst u_sensor] getBBox]
set ring [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set keepout [list [expr {[$sensor xMin] - $ring}] [expr {[$sensor yMin] - $ring}] [expr {[$sensor xMax] + $ring}] [expr {[$sensor yMax] + $ring}]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment [lmap value $keepout {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
    -layer $layer -adjustment 1.0
}
global_route -congestion_iterations 30 -congestion_report_file $top_build/congestion.rpt -allow_congestion -verbose

# REPAIR ON THE GLOBAL ROUTE
# The placement estimate times every wire at the average of all layers, and the spine buses run mostly on M2
# and M4, so timing is repaired again with the layers of the route. A second round repairs what legalizing the
# first round's buffers moved.
foreach round {1 2} {
  estimate_parasitics -global_routing
  set_max_delay $dispatch_bound -from [all_registers -clock_pins] -to $dispatch_pins
  repair_design
  repair_timing -setup -skip_pin_swap -sequence "unbuffer,sizeup,swap,buffer"
  unset_path_exceptions -from [all_registers -clock_pins] -to $dispatch_pins
  global_route -start_incremental
  detailed_placement -max_displacement {2000 200}
  global_route -end_incremental
}
check_placement -verbose

# DISPATCH BUDGET
# The latest arrival at each bank's dsp_ pins, against the 680 ps budget, on the global route.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $top_build/routed_global_wns.txt
report_tns -digits 1 >> $top_build/routed_global_wns.txt
set budget [open $top_build/dispatch_arrival.txt w]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set worst [lindex [find_timing_paths -to [get_pins $bank/dsp_*] -path_delay max -group_path_count 1] 0]
  set last [lindex [get_property $worst points] end]
  puts $budget [format "DISPATCH %s latest arrival %.1f ps at %s" $bank [get_property $last arrival] \
    [get_full_name [get_property $last pin]]]
}
close $budget

# The guides that the database keeps come from a fresh route of the final placement, with the keep-out
# adjustment in force. Its parasitics are not read: the estimate after a second route in one session missed
# routes to pins (EST-0026).
global_route -congestion_iterations 30 -congestion_report_file $top_build/congestion.rpt -allow_congestion
write_db $top_build/routed_global.odb

# SPINE CROSS-SECTIONS
# Nets whose global route crosses a vertical cut through the spine on a horizontal layer, at the
# east edges of bank 0 and bank 1 and above the ring writer's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {[[[$block findInst u_bank3] getBBox] yMax]}]
set spine_top [expr {[[[$block findInst u_bank0] getBBox] yMin]}]
set cuts [list \
  [expr {[[[$block findInst u_bank0] getBBox] xMax] + 1}] \
  [expr {[[[$block findInst u_bank1] getBBox] xMax] + 1}] \
  [expr {([[[$block findInst u_ring] getBBox] xMin] + [[[$block findInst u_ring] getBBox] xMax]) / 2}]]
set report [open $top_build/spine.txt w]
foreach cut $cuts {
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} {
        continue
      }
      if {[$box xMin] <= $cut && [$box xMax] > $cut && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
        incr wires
        break
      }
    }
  }
  puts $report [format "SPINE cut at x %.1f um: %d nets" [expr {double($cut) / $dbu}] $wires]
}
close $report

