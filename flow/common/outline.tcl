# OUTLINE
# The core is the die, so that macros can sit flush with the partition edge. Its height is fixed by the way SRAM
# and the 14 um row strip beside it, and its width follows from the planned utilization of cells and macros,
# counting every register at the area of the scan flop that replaces it after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} { set master $scan_master }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set area [expr {$area / $dbu / $dbu}]

set height $::env(VEQ_CORE_HEIGHT)
if {[info exists ::env(VEQ_CORE_WIDTH)]} {
  set width $::env(VEQ_CORE_WIDTH)
} else {
  set grid 0.432
  set width [expr {ceil($area / $::env(VEQ_UTILIZATION) / $height / $grid) * $grid}]
}
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
puts [format "Outline %.3f x %.3f um for %.1f um2 of cells and macros, %.1f%% utilization" \
  $width $height $area [expr {100.0 * $area / $width / $height}]]
