# Moves the standard cell nearest to the sensor into its keep-out ring and adds an M3 supply strap across the
# ring, then writes the database to CASE_OUT. keepout.tcl must fail on both.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [[$block findInst u_sensor] getBBox]

set nearest ""
set distance 1e18
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {abs([$box xMin] - [$sensor xMin]) + abs([$box yMin] - [$sensor yMin])}]
  if {$gap < $distance} {
    set distance $gap
    set nearest $inst
  }
}
$nearest setLocation [expr {[$sensor xMin] - 3 * $dbu}] [$sensor yMin]
puts "CASE moved [$nearest getName] into the ring"

set net [$block findNet VDD]
set strap [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M3] [expr {[$sensor xMax] + 1 * $dbu}] [$sensor yMin] \
  [expr {[$sensor xMax] + 2 * $dbu}] [$sensor yMax] STRIPE
puts "CASE added an M3 strap of VDD in the ring"

write_db $::env(CASE_OUT)
