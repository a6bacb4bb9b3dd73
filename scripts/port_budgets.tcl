source scripts/flat_design.tcl
set failed 0

# BUDGET TABLES
# Each partition's section of the note holds a list-table. The pin cell names the groups in literals and ends in
# "in", "out" or "in and out", and one column gives the budget as "max / min".
set sections {veq_bank Bank veq_ring {Ring writer}}
set channel [open $::env(BUDGET_DOC)]
set lines [split [read $channel] \n]
close $channel
set budgets {}
dict for {level title} $sections {
  set start [lsearch -exact $lines $title]
  if {$start < 0 || ![regexp {^[-=~]+$} [lindex $lines $start+1]]} {
    puts "FAIL no section $title in $::env(BUDGET_DOC)"
    exit 1
  }
  set rows {}
  for {set i [expr {$start + 2}]} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^[-=~]{3,}$} [lindex $lines $i+1]] && $line ne ""} {
      break
    }
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      lappend rows [list $cell]
    } elseif {[llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
      lset rows end [concat [lindex $rows end] [list $cell]]
    }
  }
  set column [lsearch -regexp [lindex $rows 0] {^Budget max / min}]
  if {$column < 0 || [llength $rows] < 2} {
    puts "FAIL the $title table has no budget column"
    exit 1
  }
  foreach row [lrange $rows 1 end] {
    set patterns [regexp -all -inline {``[^`]+``} [lindex $row 0]]
    if {![regexp {^(\d+) / (-?\d+)$} [lindex $row $column] -> maximum minimum] || ![llength $patterns] ||
        ![regexp {``\s+(in|out|in and out)$} [lindex $row 0] -> directions]} {
      puts "FAIL unread row of the $title table: $row"
      exit 1
    }
    foreach pattern $patterns {
      foreach direction [string map {"in and out" "input output" in input out output} $directions] {
        dict lappend budgets $level [list [string trim $pattern `] $direction $maximum $minimum]
      }
    }
  }
}

# REFERENCE CLOCK ARRIVAL
# As the partitions' SDC counts it: at_mean_arrival names the flop of the copy whose clock arrival, midway
# between early and late, lies nearest the mean of those midpoints (clock gates and SRAMs left out), and the
# timer then takes that flop's late arrival on a setup path and its early arrival on a hold path. So the max
# figures below count from the reference flop's late arrival and the min figures from its early arrival.
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fake* $cell]} {
    continue
  }
  dict for {instance level} $partitions {
    if {[string match $instance/* $name]} {
      dict lappend arrivals $instance [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name]
    }
  }
}

# TOP'S SHARE AT EACH PIN
# An input's figure is its arrival at the first cells inside the copy, less the mean. For an output, the pin whose
# driver has the earliest required time is found first, and its figure is what the top's worst path from that
# driver needs: the delay to the capturing register, that register's setup or hold, and the register's clock
# against the mean. Both figures take in the few microns of wire inside the copy up to its port cell, and the
# output figures leave out the clock reconvergence credit, so they err on the safe side.
set to_ps [sta::time_sta_ui 1.0]
proc output_figure {instance pin side mean to_ps} {
  set path [lindex [find_timing_paths -path_delay $side -through $pin] 0]
  set points [get_property $path points]
  foreach point $points {
    if {[string match $instance/* [get_full_name [get_property $point pin]]]} {
      set leave [get_property $point arrival]
    }
  }
  set outside [expr {[get_property [lindex $points end] arrival] - $leave}]
  set check [expr {[$path margin] * $to_ps}]
  set capture [expr {[$path target_clk_delay] * $to_ps - $mean}]
  return [expr {$side eq "max" ? $outside + $check - $capture : $outside - $check - $capture}]
}

dict for {instance level} $partitions {
  if {![dict exists $arrivals $instance]} {
    puts "FAIL no flop of $instance takes clk"
    exit 1
  }
  set values [dict get $arrivals $instance]
  set mean [expr {[tcl::mathop::+ {*}[lmap value $values {expr {([lindex $value 0] + [lindex $value 1]) / 2}}]] \
    / [llength $values]}]
  set nearest [lindex [lsort -real -index 0 [lmap value $values {list [expr {abs(([lindex $value 0] + \
    [lindex $value 1]) / 2 - $mean)}] {*}$value}]] 0]
  lassign $nearest - ref_early ref_late ref_name
  puts [format "MEAN %s %.1f ps over %d flops, reference %s early %.1f late %.1f" $instance $mean [llength $values] \
    $ref_name $ref_early $ref_late]
  foreach group [dict get $budgets $level] {
    lassign $group pattern direction maximum minimum
    set pins [get_pins -quiet $instance/$pattern -filter "direction == $direction"]
    if {![llength $pins]} {
      puts "FAIL no $direction pin of $instance matches $pattern"
      set failed 1
      continue
    }
    set late {}
    set early {}
    set untimed {}
    set constant {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set inside [get_pins -of_objects [[$pin term] net]]
      set latest {}
      set earliest {}
      foreach leaf $inside {
        if {[get_property $leaf direction] ne $direction} {
          continue
        }
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_max_$edge]
          set first [get_property $leaf arrival_min_$edge]
          if {$direction eq "input"} {
            lappend latest $arrival
            lappend earliest $first
          } else {
            set slack [get_property $leaf slack_max_$edge]
            set hold_slack [get_property $leaf slack_min_$edge]
            if {$arrival ne "" && abs($slack) < 1e6 && $first ne "" && abs($hold_slack) < 1e6} {
              lappend latest [expr {$arrival + $slack}]
              lappend earliest [expr {$first - $hold_slack}]
            }
          }
        }
        if {$direction eq "output" && [string match TIE* [get_property [get_cells -of_objects $leaf] ref_name]]} {
          lappend constant $name
        }
      }
      set latest [lsearch -all -inline -not -exact $latest ""]
      set earliest [lsearch -all -inline -not -exact $earliest ""]
      if {$name in $constant} {
        continue
      }
      if {![llength $latest] || ![llength $earliest]} {
        lappend untimed $name
      } elseif {$direction eq "input"} {
        lappend late [list [expr {[tcl::mathfunc::max {*}$latest] - $ref_late}] $pin]
        lappend early [list [expr {[tcl::mathfunc::min {*}$earliest] - $ref_early}] $pin]
      } else {
        lappend late [list [tcl::mathfunc::min {*}$latest] $pin]
        lappend early [list [tcl::mathfunc::max {*}$earliest] $pin]
      }
    }

    # FIGURES AND MARGINS
    set way [dict get {input in output out} $direction]
    if {[llength $constant]} {
      puts "NOTE $instance $pattern $way: [llength $constant] pins driven by tie cells ([join [lrange $constant 0 4] {, }])"
    }
    if {[llength $untimed]} {
      puts "FAIL $instance $pattern $way: [llength $untimed] pins without a timed path ([join [lrange $untimed 0 4] {, }])"
      set failed 1
    }
    if {![llength $late]} {
      continue
    }
    if {$direction eq "input"} {
      lassign [lindex [lsort -real -decreasing -index 0 $late] 0] worst worst_pin
      lassign [lindex [lsort -real -index 0 $early] 0] least least_pin
    } else {
      set worst_pin [lindex [lsort -real -index 0 $late] 0 1]
      set least_pin [lindex [lsort -real -decreasing -index 0 $early] 0 1]
      set worst [output_figure $instance $worst_pin max $ref_late $to_ps]
      set least [output_figure $instance $least_pin min $ref_early $to_ps]
    }
    set worst_pin [get_full_name $worst_pin]
    set least_pin [get_full_name $least_pin]
    set late_margin [expr {$maximum - $worst}]
    set early_margin [expr {$least - $minimum}]
    puts [format "BUDGET %s %s %s %-4s max %6.1f ps of %4d, margin %6.1f at %s" $corner $instance $pattern $way \
      $worst $maximum $late_margin $worst_pin]
    puts [format "BUDGET %s %s %s %-4s min %6.1f ps of %4d, margin %6.1f at %s" $corner $instance $pattern $way \
      $least $minimum $early_margin $least_pin]
    if {$late_margin < 0 || $early_margin < 0} {
      puts "FAIL $instance $pattern $way misses its budget at $corner"
      set failed 1
    }
  }
}

if {$failed} {
  puts "FAIL port budgets at $corner"
} else {
  puts "PASS port budgets at $corner"
}
exit $failed
