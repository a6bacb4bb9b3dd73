source $::env(VEQ_ROOT)/flow/common/grid.tcl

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
# A pin beside a supply strap of its own layer cannot be left by the router on that layer, so the tracks
# within two pitches of a strap pair are left out.
proc veq_place_edge_pins {side layer_name from to names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side in {south north}} {
    lassign [$grid getGridPatternX 0] origin - pitch
    set core_start [$core xMin]
  } else {
    lassign [$grid getGridPatternY 0] origin - pitch
    set core_start [$core yMin]
  }

  # TRACKS CLEAR OF STRAPS
  set blocked {}
  if {[dict exists $::veq_straps $layer_name]} {
    set strap [dict get $::veq_straps $layer_name]
    set strap_pitch [expr {round([dict get $strap pitch] * $dbu)}]
    set strap_width [expr {round([dict get $strap width] * $dbu)}]
    set pair_width [expr {2 * $strap_width + round([dict get $strap spacing] * $dbu)}]
    set first [expr {$core_start + round([dict get $strap offset] * $dbu) - $strap_width / 2}]
    # Two tracks from the pin's edge, not its centre, as the strap check measures it.
    set clearance [expr {2 * $pitch + [$layer getWidth]}]
    for {set edge $first} {$edge < round($to * $dbu) + $strap_pitch} {incr edge $strap_pitch} {
      lappend blocked [list [expr {$edge - $clearance}] [expr {$edge + $pair_width + $clearance}]]
    }
  }
  set tracks {}
  set position [expr {$origin + ((round($from * $dbu) - $origin + $pitch - 1) / $pitch) * $pitch}]
  for {} {$position <= round($to * $dbu)} {incr position $pitch} {
    set clear 1
    foreach window $blocked {
      if {$position > [lindex $window 0] && $position < [lindex $window 1]} { set clear 0; break }
    }
    if {$clear} { lappend tracks $position }
  }
  set count [llength $names]
  if {[llength $tracks] < 2 * $count - 1} {
    error "$count ports do not fit on $layer_name between $from and $to um ([llength $tracks] free tracks)"
  }

  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.4
  set index 0
  foreach name $names {
    set track [expr {$count > 1 ? round($index * ([llength $tracks] - 1) / double($count - 1)) : [llength $tracks] / 2}]
    set along [expr {[lindex $tracks $track] / double($dbu)}]
    switch $side {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
