proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer at a point in um, fed from a net, driving a new clock net. The buffer and its net are named
# as the tree builder names its own (clkbuf_ and clknet_), since a net that has an instance's name breaks the
# node names of a SPEF.
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_$name]
  $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] [expr {round($y / 0.27) * round(0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer of the trim cell that takes over some loads of one net, placed in their middle. The measure is a
# command that returns the arrival to be brought to the target. A trim that leaves it further from the target
# than before is taken out again.
proc trim {loads measure target} {
  set before [expr {abs($target - [{*}$measure])}]
  set net [[lindex $loads 0] getNet]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name trim_[incr ::trim_count]
  set output [clock_buffer $name $::trim_cell [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $net]
  move_loads $loads $output
  estimate_parasitics -placement
  if {abs($target - [{*}$measure]) < $before} {
    return 1
  }
  move_loads $loads $net
  odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_$name]
  odb::dbNet_destroy $output
  incr ::trim_count -1
  estimate_parasitics -placement
  return 0
}

# Mean arrival of the register clock pins on each leaf net under a net. The tree builder's dummy loads are
# inverters without an output net and count as neither.
proc leaf_means {net} {
  set means {}
  set pins {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst getFirstOutput]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend means {*}[leaf_means [$output getNet]]
      }
    } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins]} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    lappend means [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc latest_leaf {net} {
  return [tcl::mathfunc::max {*}[leaf_means $net]]
}

# Trims go in front of the net's driver, so that each adds the same delay whatever the driver's load.
proc balance {net target} {
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  while {$target - [latest_leaf $net] > $::trim_tolerance} {
    if {![trim [list $input] [list latest_leaf $net] $target]} {
      break
    }
  }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [leaf_means [$output getNet]] ne ""} {
      balance [$output getNet] $target
    }
  }
}
