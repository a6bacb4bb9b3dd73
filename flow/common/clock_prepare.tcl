# CLOCK WIRES
# The tree is routed on M4 to M6, so its wires are estimated as M5 and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAM and register file clock pins a macro tree of their own, clocked well ahead
# of the registers. They leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::veq_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend ::veq_macro_clock_pins $iterm }
}
foreach iterm $::veq_macro_clock_pins {
  $iterm disconnect
}
puts "Macro clock pins taken off [$clock_net getName]: [llength $::veq_macro_clock_pins]"

# CLOCK GATE CLONES
# Synthesis gives each stash entry one clock gate, and placement puts the entry's 100 registers in two groups
# about 50 um apart, on either side of the register files. The tree builder hung both groups on one buffer behind
# the gate, whose net was routed over about 140 um against 90 to 100 um between its pins, and the registers of
# one entry spread over up to 61 ps once routed against 29 ps on the tree step's estimate. A gate's registers are
# therefore cut in two along the longer side of their box wherever the two halves' centres lie more than
# ::gate_span_um apart, and each half again. Every further group gets a copy of the gate with the same inputs,
# and each gate is placed in the middle of its own group, so that no gated tree spans two groups. A design
# takes the step by setting VEQ_GATE_SPAN_UM.
source $::env(VEQ_ROOT)/flow/common/clock_trim.tcl
set ::gate_span_um [expr {[info exists ::env(VEQ_GATE_SPAN_UM)] ? $::env(VEQ_GATE_SPAN_UM) : 0}]
set ::gate_group_min 8

# Groups of a list of {iterm x y}. Each cut is the one with the least squared distance of the registers to the
# centres of their halves.
proc gate_groups {points} {
  if {[llength $points] < 2 * $::gate_group_min} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set values [lmap point $sorted { lindex $point $axis }]
  set count [llength $values]
  set total [tcl::mathop::+ {*}$values]
  set squares [tcl::mathop::+ {*}[lmap value $values { expr {$value * $value} }]]
  set sum 0.0
  set sum_squares 0.0
  set best {}
  for {set index 0} {$index < $count - $::gate_group_min} {incr index} {
    set value [lindex $values $index]
    set sum [expr {$sum + $value}]
    set sum_squares [expr {$sum_squares + $value * $value}]
    set lower [expr {$index + 1}]
    if {$lower < $::gate_group_min} continue
    set upper [expr {$count - $lower}]
    set scatter [expr {$sum_squares - $sum * $sum / $lower + ($squares - $sum_squares) - ($total - $sum) ** 2 / $upper}]
    if {![llength $best] || $scatter < [lindex $best 1]} {
      set best [list $lower $scatter [expr {($total - $sum) / $upper - $sum / $lower}]]
    }
  }
  lassign $best cut scatter distance
  if {$distance <= $::gate_span_um} { return [list $points] }
  return [concat [gate_groups [lrange $sorted 0 [expr {$cut - 1}]]] [gate_groups [lrange $sorted $cut end]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {$::gate_span_um > 0 && [string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre $iterm] x y
    lappend points [list $iterm $x $y]
  }
  set groups [gate_groups $points]
  set number 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    if {$number == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
      foreach term {CLK ENA SE} {
        [$inst findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$number"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      move_loads [lmap point $group { lindex $point 0 }] $net
      incr clones
    }
    if {[llength $groups] > 1} {
      $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] [expr {round($y / 0.27) * round(0.27 * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    incr number
  }
  if {[llength $groups] > 1} {
    puts "Clock gate [$gate getName]: [join [lmap group $groups { llength $group }] " + "] registers"
  }
}
puts "Clock gate copies added: $clones"
if {$clones} {
  global_connect
  detailed_placement
}
