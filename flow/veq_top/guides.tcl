# SPINE GUIDES
# Placement regions did not serve here: the global placer counts every tap of the die as fixed area inside
# each region (GPL-0301 on a 1,000 um2 region), and regions across the whole spine left repair buffers nowhere
# to legalize. So the dispatch register and the return merge are put in place from the partitions' pins and
# held there while global placement places the rest around them. Detailed placement then legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guided {}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Put a cell on the site grid and hold it there while global placement settles the rest around it.
proc put {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] [expr {round($y / 0.27) * round(0.27 * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::guided $inst
}

# Spread the cells evenly over a box in rows of cells. Detailed placement removes overlaps.
proc move_into {name insts box} {
  lassign $box x0 y0 x1 y1
  set count [llength $insts]
  set rows [expr {max(1, int(($y1 - $y0) / 0.27))}]
  set columns [expr {int(ceil(double($count) / $rows))}]
  set step_x [expr {($x1 - $x0) / max(1, $columns)}]
  set index 0
  foreach inst $insts {
    put $inst [expr {$x0 + ($index / $rows) * $step_x}] [expr {$y0 + ($index % $rows) * 0.27}]
    incr index
  }
  puts [format "GUIDE %-17s %4d cells into %.3f %.3f %.3f %.3f" $name $count {*}$box]
}

set spine_bottom [um [[[$block findInst u_bank3] getBBox] yMax]]
set spine_top [um [[[$block findInst u_bank0] getBBox] yMin]]
set west_strip [um [[[$block findInst u_bank0] getBBox] xMin]]
set third [expr {($spine_top - $spine_bottom) / 3.0}]
set merge_bottom [expr {$spine_bottom + $third}]
set merge_top [expr {$spine_top - $third}]

# DISPATCH REGISTER
# The register sits at the east end of the west strip, level with the spine, so that the dispatch bus runs
# east once past all four banks.
set dispatch {}
foreach cell [get_cells {u_dispatch.*}] {
  lappend dispatch [sta::sta_to_db_inst $cell]
}
move_into dispatch_register $dispatch [list [expr {$west_strip - 20.0}] $spine_bottom [expr {$west_strip - 1.0}] $spine_top]

# RETURN MERGE
# The merge runs east along the middle third of the spine: the bank 3 and bank 0 join under bank 0's return
# pins, the bank 1 join under bank 1's, and the bank 2 join with the return station over the ring writer's.
# Each gate and register takes the x of its own bit's pin there, so that every bit drops straight to its pins,
# and the rows of the band are taken in turn to spread the cells.
proc return_pin {bit} {
  if {$bit < 256} {
    return "ret_data\[$bit\]"
  } elseif {$bit < 264} {
    return "ret_queue\[[expr {$bit - 256}]\]"
  } elseif {$bit == 264} {
    return ret_kill
  } elseif {$bit < 271} {
    return "ret_tag\[[expr {$bit - 265}]\]"
  }
  return "ret_kind\[[expr {$bit - 271}]\]"
}

proc pin_x {instance pin} {
  set box [[[[ord::get_db_block] findInst $instance] findITerm $pin] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set band_rows [expr {int(($merge_top - $merge_bottom) / 0.27)}]
foreach {join bank} {join_west u_bank0 join_middle u_bank1} {
  set count 0
  foreach net [get_nets u_return_merge.$join*] {
    regexp {\[(\d+)\]$} [string map {\\ {}} [get_full_name $net]] -> bit
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        put [$iterm getInst] [pin_x $bank [return_pin $bit]] [expr {$merge_bottom + ($bit % $band_rows) * 0.27}]
        incr count
      }
    }
  }
  puts "GUIDE $join: $count gates under the return pins of $bank"
}

# The bank 2 join drives only its station register's D input, so the two go together over the ring writer.
set count 0
foreach cell [get_cells {u_return_merge.*}] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  regexp {^u_return_merge\.([a-z_]+(\[\d+\])?)} [string map {\\ {}} [$inst getName]] -> pin
  set x [pin_x u_ring $pin]
  set y [expr {$merge_bottom + ($count % $band_rows) * 0.27}]
  put $inst $x $y
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    put [$driver getInst] $x [expr {$y + ($y + 0.27 < $merge_top ? 0.27 : -0.27)}]
  }
  incr count
}
puts "GUIDE return_station: $count registers and their bank 2 joins over the ring writer's return pins"
