source flow/veq_top/setup.tcl
source flow/veq_top/settings.tcl

read_db $top_build/floorplan.odb
read_sdc constraints/veq_top_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
repair_design
repair_timing -setup -skip_pin_swap -sequence "unbuffer,sizeup,swap,buffer"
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
# The route shows whether the spine holds the dispatch bus, the merged return and the responses.
global_route -congestion_iterations 30 -congestion_report_file $top_build/congestion.rpt -allow_congestion -verbose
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

