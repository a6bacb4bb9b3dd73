# Ports of the block whose names match each pattern, buses in bit order.
proc veq_ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        if {![info exists bit]} { set bit 0 }
        lappend found [list $bit $name]
        unset bit
      }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    foreach entry [lsort -integer -index 0 $found] { lappend names [lindex $entry 1] }
  }
  return $names
}

# Spread the ports evenly along one die edge between two offsets in um, on the tracks of the given layer.
# The side is south, north, west or east. Ports on north and south sit on a vertical layer. The pins are
# fixed, because the flow's pin placer runs again after global placement and moves every pin that is not.
proc veq_place_edge_pins {side layer_name from to names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side in {south north}} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set count [llength $names]
  set span [expr {round(($to - $from) * $dbu)}]
  set step [expr {max(2, $span / $pitch / max(1, $count - 1)) * $pitch}]
  if {$step * ($count - 1) > $span} { error "[llength $names] ports do not fit on $layer_name between $from and $to um" }

  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.4
  set start [expr {round($from * $dbu) + ($span - $step * ($count - 1)) / 2}]
  set start [expr {$origin + (($start - $origin + $pitch - 1) / $pitch) * $pitch}]
  set position $start
  foreach name $names {
    set along [expr {$position / double($dbu)}]
    switch $side {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr position $step
  }
}
