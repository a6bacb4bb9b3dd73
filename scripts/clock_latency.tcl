# Run by sta with the sign-off runs' folders of the three levels in FLAT_TOP_DIR, FLAT_BANK_DIR and FLAT_RING_DIR
# (final netlists and extracted SS parasitics, read by scripts/flat_design.tcl in mode func at SS) and the limits
# LATENCY_MAX_PS (560) and SKEW_MAX_PS (100).
set latency_max $::env(LATENCY_MAX_PS)
set skew_max $::env(SKEW_MAX_PS)
if {$::env(FLAT_MODE) ne "func" || $::env(FLAT_CORNER) ne "SS"} {
  puts "FAIL the insertion delay is judged in mode func at SS, not $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
  exit 1
}

# FLAT DESIGN
# The sign-off constraints give the clock, its port's driving cell, propagated clocks and the derates.
source scripts/flat_design.tcl
report_clock_latency -clocks clk -digits 1

# CLOCK PINS
# Every clock pin of every flop and SRAM on clk. The register files have a read and a write clock, and only
# the first of them is a register clock pin to sta, so the pins are taken from the cells. Clock gates only pass
# the clock on, and the sensor has its own setup and hold at its pins, so neither is counted.
set sinks {}
set macro_pins 0
foreach cell [all_registers -clock clk -cells] {
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference] || $reference eq "droop_sensor"} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    lappend sinks $pin
    if {[string match fake* $reference]} {
      incr macro_pins
    }
  }
}
if {[llength $sinks] == 0 || $macro_pins == 0} {
  puts "FAIL [llength $sinks] clock pins found, $macro_pins of them on SRAMs"
  exit 1
}

# ARRIVALS
# Each pin is counted under the level that holds it. A partition's clock pin is timed at the output of the
# top's cell that drives it, so the insertion inside includes the wire to the pin.
set latest 0.0
set latest_pin ""
set earliest 1e9
set earliest_pin ""
set earliest_early 1e9
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$arrival eq "" || $early eq ""} {
    puts "FAIL no clock arrival at $name"
    exit 1
  }
  set level top
  dict for {instance partition} $partitions {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  dict lappend arrivals $level $arrival
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend macro_arrivals $level $arrival
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  set earliest_early [expr {min($earliest_early, $early)}]
}

# FIGURES
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach level [concat top [dict keys $partitions]] {
  if {![dict exists $arrivals $level]} {
    puts "FAIL no clock pins in $level"
    exit 1
  }
  set values [dict get $arrivals $level]
  set line [format "LEVEL %-8s %6d pins, mean %.1f ps, from %.1f to %.1f ps" $level [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  if {$level ne "top"} {
    set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $level/clk]] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "FAIL [llength $drivers] drivers on the clock pin of $level"
      exit 1
    }
    set entry [get_property [lindex $drivers 0] arrival_max_rise]
    if {![dict exists $macro_arrivals $level]} {
      puts "FAIL no SRAM clock pins in $level"
      exit 1
    }
    set macros [dict get $macro_arrivals $level]
    append line [format ", clk pin %.1f ps, mean %.1f ps inside, SRAMs %d from %.1f to %.1f ps" $entry \
      [expr {[mean $values] - $entry}] [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  puts $line
}

# The skew held to the limit is the spread of the late arrivals, all at the one corner. The latest late
# arrival less the earliest early one is printed as well, but the derates in it are part of every timing
# check already.
set skew [expr {$latest - $earliest}]
puts [format "LATENCY %.1f ps at %s (limit %s)" $latest $latest_pin $latency_max]
puts [format "SKEW %.1f ps, earliest %.1f ps at %s (limit %s)" $skew $earliest $earliest_pin $skew_max]
puts [format "SPREAD %.1f ps from the earliest early arrival (%.1f ps) to the latest late one" \
  [expr {$latest - $earliest_early}] $earliest_early]
set failed 0
if {$latest > $latency_max} {
  puts "FAIL insertion delay above $latency_max ps"
  set failed 1
}
if {$skew > $skew_max} {
  puts "FAIL skew above $skew_max ps"
  set failed 1
}
if {!$failed} {
  puts "PASS insertion delay and skew within limits"
}
exit $failed
