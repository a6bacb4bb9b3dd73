# Run by openroad: CHECK_LEVEL (veq_top, veq_bank or veq_ring), CHECK_DB, and for the top CHECK_SETTINGS.

# TARGETS
set target_aspect 2.0
set target_sensor_x 0.6
set target_sensor_y 0.25
set target_keepout 5.0
set target_channel_max 12.0
set target_spine 25.0
set target_spine_margin 5.0
set target_row_min 98.0
set target_strip_min 14.0
set target_utilization 0.54
set target_utilization_margin 0.03
set target_top_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set target_top_power_layers {M8 M9}
set target_partition_layers {M1 M2 M3 M4 M5 M6}
set target_orientations {u_bank0 R0 u_bank1 R0 u_bank2 R0 u_bank3 MX u_ring R0 u_sensor R0}
set target_chains {veq_top 4 veq_ring 4 veq_bank 2}
set tolerance 0.5

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr failures
  }
}

set level $::env(CHECK_LEVEL)
if {[catch {read_db $::env(CHECK_DB)} message]} {
  result database 0 "cannot read $::env(CHECK_DB): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc side_of {x y box} {
  set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}
# SCAN CHAINS
# Each chain is followed from its scan_in port through scan flops (SI in, Q or QN out) to its scan_out port,
# and through the buffers and inverters that repair puts on long chain wires.
proc follow_chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return -1
  }
  set net [$port getNet]
  set length 0
  while {1} {
    # The next SI or the scan_out port, on this net or behind its buffers and inverters.
    set nets [list $net]
    set next ""
    for {set k 0} {$k < [llength $nets] && $k < 64 && $next eq ""} {incr k} {
      set current [lindex $nets $k]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return $length
        }
      }
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    if {$next eq ""} {
      return -1
    }
    incr length
    set out [$next findITerm QN]
    if {$out eq "NULL"} {
      set out [$next findITerm Q]
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL" || $length > 200000} {
      return -1
    }
    set net [$out getNet]
  }
}

# Registers only: clock gates and macros are sequential masters too, but never on a chain.
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ([string match DFF* [$master getName]] || [string match SDF* [$master getName]])} {
    incr flops
  }
}
set chained 0
set broken {}
for {set index 0} {$index < [dict get $target_chains $level]} {incr index} {
  set length [follow_chain $block $index]
  if {$length < 0} {
    lappend broken $index
  } else {
    incr chained $length
  }
}
result scan_chains_stitched [expr {[llength $broken] == 0}] "chains not stitched: {$broken}"
# The reset synchronizer's two flops stay out of the chains.
set unchained [expr {$flops - $chained - ($level eq "veq_top" ? 2 : 0)}]
result scan_chains_complete [expr {$unchained <= 0}] "$chained of $flops flops on chains"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set highest 0
set highest_name ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] > $highest} {
      set highest [$layer getRoutingLevel]
      set highest_name [$layer getName]
    }
  }
}
set allowed [expr {$level eq "veq_top" ? $target_top_signal_layers : $target_partition_layers}]
if {$highest == 0} {
  # A placed database has no route yet, so the routing limit that the flow stored in it is judged.
  set limit [$block getMaxRoutingLayer]
  set limit_name ""
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $limit && $limit > 0} {
      set limit_name [$layer getName]
    }
  }
  result signal_layers [expr {$limit_name ne "" && $limit_name in $allowed}] \
    "no global route; routing limit of the block [expr {$limit_name eq "" ? "not set" : $limit_name}], allowed [lindex $allowed end]"
} else {
  result signal_layers [expr {$highest_name in $allowed}] "highest signal layer $highest_name, allowed [lindex $allowed end]"
}

# PARTITION LEVEL
if {$level ne "veq_top"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  result utilization [expr {abs($utilization - $target_utilization) <= $target_utilization_margin}] \
    [format "%.3f against %.2f" $utilization $target_utilization]
  result row_height [expr {$die_height >= $target_row_min - 0.01}] [format "%.2f um" $die_height]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set below [um [expr {[$box yMin] - [$core yMin]}]]
    set above [um [expr {[$core yMax] - [$box yMax]}]]
    foreach strip [list $below $above] {
      result "strip [$inst getName]" [expr {$strip < 0.01 || $strip >= $target_strip_min}] [format "%.2f um" $strip]
    }
  }

  # Pins on the edges that face the spine and, for the ring writer, the east edge.
  set sides [dict get {veq_bank {{dsp_* ret_*} south} veq_ring {{ret_* crd_* rrsp_*} north {axi_* sync_*} east}} $level]
  foreach {patterns side} $sides {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set match 1
        }
      }
      if {!$match} {
        continue
      }
      incr count
      set box [$bterm getBBox]
      if {[side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $die] ne $side} {
        incr wrong
      }
    }
    result "pins $side" [expr {$count > 0 && $wrong == 0}] "$wrong of $count pins of {$patterns} off the $side edge"
  }
  exit [expr {$failures > 0}]
}

# SETTINGS
source $::env(CHECK_SETTINGS)
result settings_aspect [expr {$outline_aspect == $target_aspect}] "$outline_aspect"
result settings_sensor [expr {$sensor_x_fraction == $target_sensor_x && $sensor_y_fraction == $target_sensor_y}] \
  "$sensor_x_fraction W, $sensor_y_fraction H"
result settings_keepout [expr {$sensor_keepout == $target_keepout}] "$sensor_keepout um"
result settings_channel [expr {$channel_width <= $target_channel_max}] "$channel_width um"
result settings_rows [expr {$min_row_height >= $target_row_min}] "$min_row_height um"
result settings_layers [expr {$top_signal_layers eq $target_top_signal_layers && $top_power_layers eq $target_top_power_layers && $partition_signal_layers eq $target_partition_layers}] \
  "top $top_signal_layers, power $top_power_layers, partitions $partition_signal_layers"
result settings_utilization [expr {$partition_utilization == $target_utilization}] "$partition_utilization"

# OUTLINE
result aspect [expr {abs($die_width / $die_height - $target_aspect) < 0.005}] [format "%.3f x %.3f um" $die_width $die_height]

# MACROS
dict for {name orient} $target_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result "orient $name" 0 "missing"
  } else {
    result "orient $name" [expr {[$inst getOrient] eq $orient && [$inst isFixed] || [$inst getOrient] eq $orient && [$inst getPlacementStatus] eq "FIRM"}] \
      "[$inst getOrient] [$inst getPlacementStatus], wanted $orient"
  }
}

set sensor [[$block findInst u_sensor] getBBox]
set centre_x [um [expr {([$sensor xMin] + [$sensor xMax]) / 2}]]
set centre_y [um [expr {([$sensor yMin] + [$sensor yMax]) / 2}]]
set want_x [expr {$target_sensor_x * $die_width}]
set want_y [expr {$target_sensor_y * $die_height}]
result sensor_centre [expr {abs($centre_x - $want_x) <= 0.1 && abs($centre_y - $want_y) <= 0.3}] \
  [format "%.3f %.3f um, wanted %.3f %.3f" $centre_x $centre_y $want_x $want_y]

# KEEP-OUT
set ring [expr {round($target_keepout * $dbu)}]
set keep_x0 [expr {[$sensor xMin] - $ring}]
set keep_y0 [expr {[$sensor yMin] - $ring}]
set keep_x1 [expr {[$sensor xMax] + $ring}]
set keep_y1 [expr {[$sensor yMax] + $ring}]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_sensor" || ![$inst isPlaced]} {
    continue
  }
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside [lrange $intruders 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
result keepout_blockages [expr {[llength $missing] == 0}] "routing blockage missing on {$missing}"

set shapes 0
set offenders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 M4}} {
        continue
      }
      if {[overlaps $wire $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes
        lappend offenders "[$net getName]/[$layer getName]"
      }
    }
  }
  foreach guide [$net getGuides] {
    # Guides cover whole routing cells, so one that only reaches 1 um into the ring is taken as outside it.
    if {[[$guide getLayer] getName] in {M1 M2 M3 M4} && [overlaps [$guide getBox] [expr {$keep_x0 + $dbu}] [expr {$keep_y0 + $dbu}] [expr {$keep_x1 - $dbu}] [expr {$keep_y1 - $dbu}]]} {
      incr shapes
      lappend offenders "[$net getName]/[[$guide getLayer] getName]"
    }
  }
}
result keepout_shapes [expr {$shapes == 0}] "$shapes M1 to M4 shapes or route guides in the ring [lsort -unique $offenders]"

# PARTITION POSITIONS
set ring_writer [[$block findInst u_ring] getBBox]
set ring_west [um [$ring_writer xMin]]
set keep_east [um $keep_x1]
result ring_writer_west [expr {abs($ring_west - $keep_east) <= $tolerance}] [format "%.3f um, keep-out east edge %.3f um" $ring_west $keep_east]

set north [list [[$block findInst u_bank0] getBBox] [[$block findInst u_bank1] getBBox] [[$block findInst u_bank2] getBBox]]
set channels {}
for {set i 0} {$i < 2} {incr i} {
  lappend channels [um [expr {[[lindex $north [expr {$i + 1}]] xMin] - [[lindex $north $i] xMax]}]]
}
result channels [expr {[tcl::mathfunc::max {*}$channels] <= $target_channel_max}] "north row channels {$channels} um"

set south_top [tcl::mathfunc::max [[[$block findInst u_bank3] getBBox] yMax] [$ring_writer yMax]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
set spine [um [expr {$north_bottom - $south_top}]]
result spine [expr {abs($spine - $target_spine) <= $target_spine_margin}] [format "%.2f um" $spine]

foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_ring} {
  set box [[$block findInst $name] getBBox]
  result "row_height $name" [expr {[um [$box getDY]] >= $target_row_min - 0.01}] [format "%.2f um" [um [$box getDY]]]
  set below [um [$box yMin]]
  set above [um [expr {[$die yMax] - [$box yMax]}]]
  set strips {}
  foreach strip [list $below $above] {
    if {$strip > 0.01 && $strip < $target_strip_min} {
      lappend strips $strip
    }
  }
  result "row_strip $name" [expr {[llength $strips] == 0}] "strips under $target_strip_min um: {$strips}"
}

# PIN SIDES
proc check_top_pins {block die pattern side} {
  set wrong 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      incr wrong
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $die] ne $side} {
      incr wrong
    }
  }
  result "pins $pattern $side" [expr {$count > 0 && $wrong == 0}] "$wrong of $count off the $side edge"
}
check_top_pins $block $die ing_* west
check_top_pins $block $die rsp_* west
check_top_pins $block $die axi_* east
check_top_pins $block $die sync_* east

proc check_partition_pins {block name patterns side} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set wrong 0
  set count 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set shape [$iterm getBBox]
    if {[side_of [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}] $box] ne $side} {
      incr wrong
    }
  }
  result "pins $name $side" [expr {$count > 0 && $wrong == 0}] "$wrong of $count pins of {$patterns} off the $side face"
}
foreach name {u_bank0 u_bank1 u_bank2} {
  check_partition_pins $block $name {dsp_* ret_*} south
}
check_partition_pins $block u_bank3 {dsp_* ret_*} north
check_partition_pins $block u_ring {ret_* crd_* rrsp_*} north
check_partition_pins $block u_ring {axi_* sync_*} east

# POWER LAYERS
set power_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $power_layers} {
        lappend power_layers [$layer getName]
      }
    }
  }
}
set mesh 1
foreach layer $target_top_power_layers {
  if {$layer ni $power_layers} {
    set mesh 0
  }
}
result power_mesh $mesh "supply layers {[lsort $power_layers]}"
set sensor_supply [$block findNet VDD_SNS]
result sensor_supply_net [expr {$sensor_supply ne "NULL" && [llength [$sensor_supply getITerms]] == 1}] \
  "VDD_SNS reaches [expr {$sensor_supply eq "NULL" ? 0 : [llength [$sensor_supply getITerms]]}] pins"

exit [expr {$failures > 0}]
