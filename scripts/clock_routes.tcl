# Routed length of every clock net against the length estimated from its pins, as the tree step estimated it
# (a rectilinear spanning tree over the pin centres). Fails where a net is longer than its estimate by more
# than CLOCK_DETOUR_MAX (a ratio) and by more than 20 um, or where a clock net has no routed wire.
set detour_max [expr {[info exists ::env(CLOCK_DETOUR_MAX)] ? $::env(CLOCK_DETOUR_MAX) : 1.5}]
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Prim's tree on Manhattan distance
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} { return 0 }
  set inside [lrepeat $count 0]
  set distance [lrepeat $count inf]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} { set best $i }
    }
    lset inside $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < [lindex $distance $i]} { lset distance $i $d }
    }
  }
  return $total
}

# ROUTED LENGTHS
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend clock_nets $net
  }
}
set lengths_file [file tempfile lengths_name .txt]
close $lengths_file
report_wire_length -net [lmap net $clock_nets {string map {\\ ""} [$net getName]}] -detailed_route -file $lengths_name
set routed_length {}
set channel [open $lengths_name]
foreach line [split [read $channel] \n] {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
    dict set routed_length [string map {\\ ""} $name] $length
  }
}
close $channel
file delete $lengths_name

set rows {}
set failures 0
set unrouted 0
set total_estimate 0.0
set total_routed 0.0
foreach net $clock_nets {
  set estimate [expr {[spanning_length [pin_points $net]] / double($dbu)}]
  set key [string map {\\ ""} [$net getName]]
  set routed [expr {[dict exists $routed_length $key] ? [dict get $routed_length $key] : 0.0}]
  if {[$net getWire] eq "NULL" || $routed == 0.0} {
    puts "FAIL clock net [$net getName] has no routed wire"
    incr unrouted
    continue
  }
  set total_estimate [expr {$total_estimate + $estimate}]
  set total_routed [expr {$total_routed + $routed}]
  set ratio [expr {$estimate > 0 ? $routed / $estimate : 1.0}]
  lappend rows [list [$net getName] [llength [$net getITerms]] $estimate $routed $ratio]
  if {$ratio > $detour_max && $routed - $estimate > 20.0} {
    puts [format "FAIL %s routed %.1f um against %.1f um estimated (%.2f)" [$net getName] $routed $estimate $ratio]
    incr failures
  }
}
if {![llength $rows]} { error "no routed clock net in $::env(CLOCK_DB)" }

puts [format "%-40s %6s %10s %10s %6s" net pins estimate routed ratio]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 9] {
  lassign $row name pins estimate routed ratio
  puts [format "%-40s %6d %10.1f %10.1f %6.2f" $name $pins $estimate $routed $ratio]
}
puts [format "CLOCK NETS %d, estimate %.1f um, routed %.1f um, ratio %.3f" [llength $rows] $total_estimate $total_routed \
  [expr {$total_routed / $total_estimate}]]
if {$failures || $unrouted} {
  puts "FAIL $failures clock nets detoured beyond $detour_max, $unrouted unrouted"
  exit 1
}
puts "PASS no clock net routed beyond $detour_max times its estimate"
