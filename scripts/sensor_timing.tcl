source scripts/flat_design.tcl
set setup_limit $::env(SENSOR_SETUP_PS)
set hold_limit $::env(SENSOR_HOLD_PS)
set to_ps [sta::time_sta_ui 1.0]
set failed 0

set sensors [get_cells -quiet -hierarchical -filter "ref_name == droop_sensor"]
if {[llength $sensors] != 1} {
  puts "FAIL [llength $sensors] instances of droop_sensor, one expected"
  exit 1
}
set sensor [get_full_name $sensors]

# CONTROL INPUTS
# Each pin is checked against the library's own setup and hold, which must be the sensor's limits.
foreach group {enable trim read_strobe} {
  set pins [get_pins $sensor/$group*]
  foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
    set paths [find_timing_paths -path_delay $side -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]
    if {[llength $paths] != [llength $pins]} {
      puts "FAIL $corner $sensor/$group: [llength $paths] of [llength $pins] pins have a $check check"
      set failed 1
      continue
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      set margin [expr {[$path margin] * $to_ps}]
      if {abs($margin - $limit) > 0.5} {
        puts [format "FAIL %s %s: library %s of %.1f ps, the sensor's is %s ps" $corner \
          [get_full_name [get_property $path endpoint]] $check $margin $limit]
        set failed 1
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    puts [format "SENSOR %s %s %s slack %.1f ps (library %.1f ps) from %s" $corner $group $check $slack \
      [expr {[$worst margin] * $to_ps}] [get_full_name [get_property $worst startpoint]]]
    if {$slack < 0} {
      puts "FAIL $corner $sensor/$group misses $check"
      set failed 1
    }
  }
}

# CODE CROSSING
# The code and its toggle are bounded by a maximum delay into the clk domain. The SDC sets no hold check on them,
# since the first synchronizer stage takes either edge.
set code_pins {}
foreach pin [get_pins $sensor/code*] {
  if {![string match */code_toggle [get_full_name $pin]]} {
    lappend code_pins $pin
  }
}
foreach {group pins} [list code $code_pins code_toggle [get_pins $sensor/code_toggle]] {
  set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "FAIL $corner $sensor/$group reaches no constrained endpoint"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "SENSOR %s %s max_delay slack %.1f ps to %s" $corner $group $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "FAIL $corner $sensor/$group misses its bound"
    set failed 1
  }
}

if {$failed} {
  puts "FAIL sensor interface at $corner"
} else {
  puts "PASS sensor interface at $corner"
}
exit $failed
