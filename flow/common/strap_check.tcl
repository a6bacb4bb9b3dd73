# PINS CLEAR OF STRAPS
# Every port pin on a strap layer must have a free track between it and the nearest supply shape of its layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[dict exists $::veq_straps $layer]} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set failures 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![dict exists $shapes [$layer getName]]} continue
      set gap [expr {2 * [$layer getPitch]}]
      foreach shape [dict get $shapes [$layer getName]] {
        lassign $shape x0 y0 x1 y1
        if {[$box xMax] + $gap > $x0 && [$box xMin] - $gap < $x1 && [$box yMax] + $gap > $y0 && [$box yMin] - $gap < $y1} {
          puts "Pin [$bterm getName] on [$layer getName] within a track of a supply shape at ($x0 $y0 $x1 $y1)"
          incr failures
          break
        }
      }
    }
  }
}
if {$failures} { error "$failures port pins beside supply straps" }
puts "Port pins clear of supply straps: [llength [$block getBTerms]] ports"
