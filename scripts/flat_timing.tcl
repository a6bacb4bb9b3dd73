source scripts/flat_design.tcl
set report $::env(FLAT_REPORT)
set path_count $::env(FLAT_PATHS)
set failed 0

# CONSTRAINT CHECK
# Sign-off judges the constraints level by level, so here they are only listed. Unclocked registers and
# unconstrained endpoints fail, because a flat link that loses a clock would otherwise show clean slack.
with_output_to_variable setup_text { check_setup -verbose }
set notes {}
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    lappend notes [list [string trimright $message .]]
  } elseif {[llength $notes] && [regexp {^\s+(\S+)$} $line -> name]} {
    lset notes end [concat [lindex $notes end] [list $name]]
  }
}
foreach note $notes {
  set message [lindex $note 0]
  set names [lrange $note 1 end]
  set listed "[join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " and more" : ""}]"
  if {[regexp {unclocked|unconstrained} $message]} {
    puts "FAIL $mode $corner $message: $listed"
    set failed 1
  } else {
    puts "NOTE $mode $corner $message: $listed"
  }
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "FAIL $mode $corner $check has no constrained path"
    set failed 1
    continue
  }
  set total [total_negative_slack -$side]
  set violators [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]]
  puts [format "FLAT %s %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $mode $corner $check $worst $total \
    $violators]
  if {$worst < 0} {
    set failed 1
  }
}

# PATHS ACROSS A PARTITION BOUNDARY
# Every signal pin of a partition copy, so that a path through any of them is listed.
set boundary {}
dict for {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
file delete $report
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL $mode $corner no $check path crosses a partition boundary"
    set failed 1
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set levels {}
    foreach name [list $start $end] {
      set level top
      dict for {instance partition} $partitions {
        if {[string match $instance/* $name]} {
          set level $instance
        }
      }
      lappend levels $level
    }
    puts [format "CROSSING %s %s %s %.1f ps %s to %s: %s -> %s" $mode $corner $check [get_property $path slack] \
      {*}$levels $start $end]
  }
  report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $report
}

if {$failed} {
  puts "FAIL flat timing in $mode at $corner"
} else {
  puts "PASS flat timing in $mode at $corner"
}
exit $failed
