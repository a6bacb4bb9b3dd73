read_db $::env(TOP_BUILD)/routed_global.odb

# HORIZONTAL ROUTING DEMAND
# For tiles of 4.32 x 2.70 um, the horizontal segments of the global-route guides of signal nets on M2, M4
# and M6, each counted once in the tile row of its centre, against the tracks of those layers. Partitions block M1 to M6 in their abstracts, so their tiles have no capacity. Supply
# straps are not deducted. Written as CSV for congestion_image.py.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_x [expr {round(4.32 * $dbu)}]
set tile_y [expr {round(2.70 * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile_x - 1) / $tile_x}]
set rows [expr {([$die yMax] + $tile_y - 1) / $tile_y}]
set pitches {M2 0.036 M4 0.048 M6 0.064}

set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {![dict exists $pitches [[$guide getLayer] getName]]} {
      continue
    }
    set box [$guide getBox]
    if {[$box dx] <= [$box dy]} {
      continue
    }
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $tile_y}]
    for {set column [expr {[$box xMin] / $tile_x}]} {$column <= ([$box xMax] - 1) / $tile_x} {incr column} {
      dict incr demand $column,$row
    }
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "droop_sensor"} {
    lappend partitions [$inst getBBox]
  }
}
set tracks 0.0
dict for {layer pitch} $pitches {
  set tracks [expr {$tracks + 2.70 / $pitch}]
}

set out [open $::env(CONGESTION_CSV) w]
puts $out "column,row,demand,capacity"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$column * $tile_x + $tile_x / 2}]
    set y [expr {$row * $tile_y + $tile_y / 2}]
    set capacity $tracks
    foreach box $partitions {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set capacity 0
      }
    }
    set used [expr {[dict exists $demand $column,$row] ? [dict get $demand $column,$row] : 0}]
    puts $out [format "%d,%d,%d,%.0f" $column $row $used $capacity]
  }
}
close $out
