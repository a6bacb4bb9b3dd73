# Worst hold endpoints of the flat design by level and class, with the launch and capture clock arrivals, for
# the closure records. Reads the same inputs as flat_timing.tcl (FLAT_MODE, FLAT_CORNER and the levels' folders).
source scripts/flat_design.tcl
set count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 20}]

proc level_of {name} {
  foreach instance [dict keys $::partitions] {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

proc clock_pin_of {pin} {
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} { return "" }
  foreach candidate [get_pins -quiet -of_objects $instance -filter "is_clock==1"] {
    return $candidate
  }
  return ""
}

set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max 0.05]
if {![llength $paths]} {
  puts "FAIL $mode $corner no hold path with less than 50 ps of slack to list"
  exit 1
}
set rows {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_level [level_of $end_name]
  set start_level [level_of $start_name]
  set end_cell [get_cells -quiet -of_objects $end]
  set master [expr {$end_cell eq "" ? "" : [get_property $end_cell ref_name]}]
  set pin_name [lindex [split $end_name /] end]
  if {$end_cell eq ""} {
    set class "output port"
  } elseif {[string match droop_sensor $master]} {
    set class "sensor pin"
  } elseif {[string match fake* $master]} {
    set class "SRAM input"
  } elseif {[string match ICG* $master]} {
    set class "clock-gate enable"
  } elseif {[get_cells -quiet -of_objects $start] eq ""} {
    set class "input port"
  } elseif {$start_level ne $end_level} {
    set class "partition input"
  } elseif {$pin_name eq "SI"} {
    set class "scan input"
  } else {
    set class "register"
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set capture_pin [clock_pin_of $end]
  set capture [expr {$capture_pin eq "" ? "-" : [format %.1f [get_property $capture_pin arrival_min_rise]]}]
  dict lappend rows $end_level [list [get_property $path slack] $class $launch $capture $start_name $end_name]
}

puts [format "HOLD %s %s: %d endpoints below 50 ps of slack" $mode $corner [llength $paths]]
foreach level [lsort [dict keys $rows]] {
  set entries [lsort -real -index 0 [dict get $rows $level]]
  set classes {}
  foreach entry $entries { dict incr classes [lindex $entry 1] }
  puts "LEVEL $level: [llength $entries] endpoints ([join [lmap {k v} $classes {format "%s %d" $k $v}] {, }])"
  foreach entry [lrange $entries 0 [expr {$count - 1}]] {
    lassign $entry slack class launch capture start end
    puts [format "  %7.1f ps  %-17s launch %6.1f capture %6s  %s -> %s" $slack $class $launch $capture $start $end]
  }
}
