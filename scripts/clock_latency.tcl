# Run by sta with LATENCY_DIR holding veq_top, veq_bank and veq_ring as .v and .spef (a partition's SPEF is read
# for each of its copies by instance path), LATENCY_LIBS the Liberty files of one corner, and the limits
# LATENCY_MAX_PS (560) and SKEW_MAX_PS (100).
set dir $::env(LATENCY_DIR)
set latency_max $::env(LATENCY_MAX_PS)
set skew_max $::env(SKEW_MAX_PS)

# FLAT DESIGN
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_verilog $dir/veq_bank.v
read_verilog $dir/veq_ring.v
read_verilog $dir/veq_top.v
link_design veq_top

set partitions {u_bank0 veq_bank u_bank1 veq_bank u_bank2 veq_bank u_bank3 veq_bank u_ring veq_ring}
read_spef $dir/veq_top.spef
dict for {instance level} $partitions {
  read_spef -path $instance $dir/$level.spef
}

create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_clock_latency -clocks clk -digits 1

# ARRIVALS AT EVERY CLOCK PIN
# Flops and SRAMs alike are register clock pins of clk. Clock gates are not counted, since their latches only
# pass the clock on. Each pin is counted under the level that holds it.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "FAIL no register clock pins found"
  exit 1
}
set worst 0.0
set best 1e9
set worst_pin ""
set best_pin ""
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
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $name
  }
  if {$early < $best} {
    set best $early
    set best_pin $name
  }
}

# FIGURES
foreach level [concat top [dict keys $partitions]] {
  if {![dict exists $arrivals $level]} {
    puts "FAIL no clock pins in $level"
    exit 1
  }
  set values [dict get $arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "LEVEL %-8s %6d pins, mean %.1f ps, from %.1f to %.1f ps" $level [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set skew [expr {$worst - $best}]
puts [format "LATENCY %.1f ps at %s (limit %s)" $worst $worst_pin $latency_max]
puts [format "SKEW %.1f ps, earliest %.1f ps at %s (limit %s)" $skew $best $best_pin $skew_max]
set failed 0
if {$worst > $latency_max} {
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
