set block [ord::get_db_block]
set trunk_cell BUFx24_ASAP7_75t_L
set split_cell BUFx8_ASAP7_75t_L
set trim_cell BUFx2_ASAP7_75t_L
set stage_length 130.0                ;# um between trunk buffers
set group_span 90.0                   ;# um, widest group of the top's registers along the spine
set trim_tolerance 5.0                ;# ps, about a quarter of one trim buffer
source flow/common/clock_trim.tcl

# Mean insertion delay at SS, with the late derate, from each partition's clk pin to its flops and SRAMs, as
# the partition's view session measured it. The views give only a range, and the middles of those ranges had
# the ring writer 18 ps out against the banks.
set partition_insertion {}
foreach partition {veq_bank veq_ring} {
  set file [open $::env(TOP_ABSTRACTS)/${partition}_insertion.txt]
  dict set partition_insertion $partition [string trim [read $file]]
  close $file
}
puts "TRUNK partition insertion $partition_insertion"

# Buffers at the start of an L-shaped path and at equal steps of at most the stage length along it, the first
# leg vertical or horizontal. The last buffer's net runs to the end of the path.
proc buffer_path {prefix cell from_x from_y to_x to_y first_leg input} {
  set first [expr {$first_leg eq "vertical" ? abs($to_y - $from_y) : abs($to_x - $from_x)}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil($length / $::stage_length)))}]
  set net $input
  for {set i 0} {$i < $stages} {incr i} {
    set along [expr {$i * $length / $stages}]
    set rest [expr {max(0.0, $along - $first)}]
    set along [expr {min($along, $first)}]
    if {$first_leg eq "vertical"} {
      set x [expr {$from_x + ($to_x > $from_x ? $rest : -$rest)}]
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
      set y [expr {$from_y + ($to_y > $from_y ? $rest : -$rest)}]
    }
    set net [clock_buffer ${prefix}_$i $cell $x $y $net]
  }
  return $net
}

proc partition_arrival {iterm} {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[get_property [get_pins $pin] arrival_max_rise] + [dict get $::partition_insertion $master]}]
}

# SINKS
set trim_count 0
set clock_net [$block findNet clk]
set partition_pins {}
set top_sinks {}
foreach iterm [input_loads $clock_net] {
  if {[[[$iterm getInst] getMaster] getName] in {veq_bank veq_ring}} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}

# GEOMETRY
# The spine's centre line lies halfway between the clock pins of the two rows, and the trunk centre halfway
# between the westmost and eastmost of them.
set pin_xs {}
set pin_ys {}
foreach iterm $partition_pins {
  lassign [centre $iterm] x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set centre_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
lassign [centre [$block findBTerm clk]] port_x port_y
puts [format "TRUNK port at %.2f %.2f, spine centre line at y %.2f, trunk centre at x %.2f" $port_x $port_y $spine_y $centre_x]

# TRUNK
# From the port straight to the spine's centre line, then along it to the trunk centre.
set centre_net [buffer_path trunk $trunk_cell $port_x $port_y $centre_x $spine_y vertical $clock_net]

# PARTITION TAPS
# Pins level with each other across the spine share a branch. Each pin has a tap buffer beside it.
set branches {}
foreach iterm $partition_pins {
  lassign [centre $iterm] x y
  dict lappend branches [expr {round($x)}] $iterm
}
foreach key [dict keys $branches] {
  set pins [dict get $branches $key]
  lassign [centre [lindex $pins 0]] x y
  set branch_net [buffer_path branch_$key $trunk_cell $centre_x $spine_y $x $spine_y horizontal $centre_net]
  foreach iterm $pins {
    lassign [centre $iterm] x y
    set side [expr {$y > $spine_y ? -1.5 : 1.5}]
    set name tap_[[$iterm getInst] getName]
    move_loads [list $iterm] [clock_buffer $name $trunk_cell $x [expr {$y + $side}] $branch_net]
  }
}

# TOP REGISTER TAPS
# The top's registers and clock gates are grouped by kind and by place along the spine, and each group gets a
# tap of its own for the tree builder. Their paths leave the trunk centre through one small buffer, which
# loads the centre less than a path of its own each.
set split_net [clock_buffer split $split_cell $centre_x $spine_y $centre_net]
set kinds {}
foreach iterm $top_sinks {
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend kinds $kind [list $iterm [lindex [centre $iterm] 0]]
}
set top_nets {}
dict for {kind entries} $kinds {
  set groups {}
  set group {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry iterm x
    if {[llength $group] && $x - $start > $group_span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start $x
    }
    lappend group $iterm
  }
  lappend groups $group

  set index 0
  foreach sinks $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set name ${kind}_$index
    set path_net [buffer_path path_$name $trunk_cell $centre_x $spine_y $x $y horizontal $split_net]
    set net [clock_buffer top_$name $trunk_cell $x $y $path_net]
    move_loads $sinks $net
    dict set top_nets $name $net
    puts [format "TRUNK %-12s %4d sinks, tap at %.2f %.2f" $name [llength $sinks] $x $y]
    incr index
  }
}

# MATCHED TAPS
# Each partition branch is trimmed until its pin arrival plus the partition's insertion delay meets the latest.
estimate_parasitics -placement
set partition_target 0.0
foreach iterm $partition_pins {
  set partition_target [expr {max($partition_target, [partition_arrival $iterm])}]
}
dict for {key pins} $branches {
  set loads [input_loads [[[$block findInst clkbuf_branch_${key}_0] findITerm Y] getNet]]
  set measure [list partition_arrival [lindex $pins 0]]
  while {$partition_target - [{*}$measure] > $trim_tolerance} {
    if {![trim $loads $measure $partition_target]} {
      break
    }
  }
}
foreach iterm $partition_pins {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "TRUNK %-10s arrival %.1f ps, with the partition's insertion %.1f ps" $pin \
    [get_property [get_pins $pin] arrival_max_rise] [partition_arrival $iterm]]
}
