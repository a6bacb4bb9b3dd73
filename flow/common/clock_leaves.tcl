# LEAF BUFFERS AT THEIR REGISTERS
# The tree builder places each level's buffers about the branch point of the level above, so that a leaf buffer
# can stand on the far side of a register file from all of its registers. In the ring writer, the leaf buffer of
# u_msi.g_entry[11] stood 33 um west of its registers, across the write buffer files, and routing took its net
# 270 um round them against an estimate of 55 um (4.9 times), which put 530 ps of slew on the registers' clock
# pins. Each leaf buffer further than ::leaf_move_um from the median of its registers' clock pins is moved to
# that median, and the net above it takes the distance, as an upper net of the tree with its routing rule.
# Legalisation follows in the caller. Returns the number of buffers moved.
proc move_leaf_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::leaf_move_um * $dbu}]
  set moved 0
  set total 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match CLKBUF* $master]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [[$iterm getInst] getMaster]
      if {![string match SDF* [$load getName]] && ![string match DFF* [$load getName]]} continue
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    set box [$inst getBBox]
    set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= $limit || [$inst isFixed]} continue
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
    $inst setPlacementStatus PLACED
    incr moved
    set total [expr {$total + double($distance) / $dbu}]
  }
  puts [format "LEAVES moved %d leaf buffers to their registers, %.1f um in all" $moved $total]
  return $moved
}
