# INPUTS
foreach file [list $::env(ABSTRACT_DB) $::env(ABSTRACT_LEF)] {
  if {![file exists $file]} {
    puts "FAIL missing input: $file"
    exit 1
  }
}
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [expr {[$die xMax] - $die_x}]
set height [expr {[$die yMax] - $die_y}]

read_lef $::env(ABSTRACT_LEF)
set abstract [[ord::get_db] findMaster $design]
if {$abstract eq "NULL"} {
  puts "FAIL no macro $design in $::env(ABSTRACT_LEF)"
  exit 1
}
if {[$abstract getWidth] != $width || [$abstract getHeight] != $height} {
  puts [format "FAIL abstract of %s is %.3f x %.3f um, its die %.3f x %.3f um" $design \
    {*}[lmap value [list [$abstract getWidth] [$abstract getHeight] $width $height] {expr {double($value) / $dbu}}]]
  exit 1
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
proc um {rect} {
  return [join [lmap value $rect {format %.3f [expr {double($value) / $::dbu}]}]]
}

# BINNED RECTANGLES
# Rectangles are kept in 2 um bins by layer, so that each shape is compared with its neighbours only.
set bin_size [expr {2 * $dbu}]
proc bin_add {index_name layer rect} {
  upvar $index_name index
  lassign $rect x0 y0 x1 y1
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= ($x1 - 1) / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= ($y1 - 1) / $::bin_size} {incr by} {
      dict lappend index $layer,$bx,$by $rect
    }
  }
}
proc bin_overlaps {index layer rect} {
  lassign $rect x0 y0 x1 y1
  set found {}
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= ($x1 - 1) / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= ($y1 - 1) / $::bin_size} {incr by} {
      if {![dict exists $index $layer,$bx,$by]} {
        continue
      }
      foreach other [dict get $index $layer,$bx,$by] {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          lappend found $other
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ABSTRACT
# An obstruction with a DESIGNRULEWIDTH keeps its neighbours at the spacing of that width; every other one counts as
# wide metal, since the kit's LEF sets USEMINSPACING OBS OFF.
set obstructions {}
set obstruction_index {}
set obstruction_width {}
foreach box [$abstract getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend obstructions $layer $rect
  bin_add obstruction_index $layer $rect
  if {[$box getDesignRuleWidth] > 0} {
    dict set obstruction_width $layer,$rect [$box getDesignRuleWidth]
  }
}
set pin_index {}
set abstract_pins {}
foreach mterm [$abstract getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend abstract_pins [$mterm getName] [list $layer {*}$rect]
      bin_add pin_index $layer $rect
    }
  }
}
set summary {}
dict for {layer rects} $obstructions {
  lappend summary "$layer [llength $rects]"
}
puts "ABSTRACT $design: obstruction rectangles [join $summary {, }]"

# OPENINGS
# Each layer's openings are the parts of the die, grown by 1 um, that no obstruction covers, found band by band
# along y.
proc uncovered {region rects} {
  lassign $region left bottom right top
  set edges [list $bottom $top]
  foreach rect $rects {
    foreach y [list [lindex $rect 1] [lindex $rect 3]] {
      if {$y > $bottom && $y < $top} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set rects [lsort -integer -index 1 $rects]
  set next 0
  set active {}
  set holes {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    while {$next < [llength $rects] && [lindex $rects $next 1] <= $low} {
      lappend active [lindex $rects $next]
      incr next
    }
    set active [lmap rect $active {expr {[lindex $rect 3] > $low ? $rect : [continue]}}]
    set x $left
    foreach rect [lsort -integer -index 0 $active] {
      lassign $rect x0 - x1
      if {$x0 > $x} {
        lappend holes [list $x $low [expr {min($x0, $right)}] $high]
      }
      set x [expr {max($x, $x1)}]
      if {$x >= $right} {
        break
      }
    }
    if {$x < $right} {
      lappend holes [list $x $low $right $high]
    }
  }
  return $holes
}
set margin $dbu
set region [list -$margin -$margin [expr {$width + $margin}] [expr {$height + $margin}]]
set hole_index {}
foreach layer $routing_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach hole [uncovered $region $rects] {
    bin_add hole_index $layer $hole
  }
}

# SHAPE CHECK
# A shape passes when every part of it that lies in an opening lies inside one pin of the abstract. Shapes are
# moved into the abstract's frame, whose origin is the die's lower left corner.
set counts {}
set offenders {}
proc check_shape {kind owner layer x0 y0 x1 y1} {
  global counts offenders hole_index pin_index region
  dict incr counts $kind
  set rect [list [expr {$x0 - $::die_x}] [expr {$y0 - $::die_y}] [expr {$x1 - $::die_x}] [expr {$y1 - $::die_y}]]
  lassign $rect x0 y0 x1 y1
  lassign $region left bottom right top
  if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} {
    dict lappend offenders $layer "$kind $owner [um $rect] beyond the die"
    return
  }
  foreach hole [bin_overlaps $hole_index $layer $rect] {
    lassign $hole hx0 hy0 hx1 hy1
    set part [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
    lassign $part px0 py0 px1 py1
    set inside 0
    foreach pin [bin_overlaps $pin_index $layer $part] {
      lassign $pin nx0 ny0 nx1 ny1
      if {$nx0 <= $px0 && $ny0 <= $py0 && $nx1 >= $px1 && $ny1 >= $py1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict lappend offenders $layer "$kind $owner [um $rect]"
      return
    }
  }
}

# Master shapes on routing layers, placed by the instance's orientation about its origin
set master_shapes {}
proc master_shapes {master} {
  global master_shapes routing_layers
  set name [$master getName]
  if {![dict exists $master_shapes $name]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set shapes {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set master_shapes $name $shapes
  }
  return [dict get $master_shapes $name]
}
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orient"
}
proc place_rect {orient origin x0 y0 x1 y1} {
  lassign [orient_point $orient $x0 $y0] ax ay
  lassign [orient_point $orient $x1 $y1] bx by
  lassign $origin ox oy
  return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] \
    [expr {max($ay, $by) + $oy}]]
}

# CELLS AND MACROS
# The master's outline, placed the same way, must give the instance's own box, which proves the placement above.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    puts "FAIL [$inst getName] is not placed"
    exit 1
  }
  set cell_master [$inst getMaster]
  set orient [$inst getOrient]
  set origin [$inst getOrigin]
  set outline [place_rect $orient $origin 0 0 [$cell_master getWidth] [$cell_master getHeight]]
  set box [$inst getBBox]
  if {$outline ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts "FAIL [$inst getName] $orient: master outline placed at [um $outline], instance box elsewhere"
    exit 1
  }
  foreach shape [master_shapes $cell_master] {
    lassign $shape layer x0 y0 x1 y1
    check_shape cell [$inst getName] $layer {*}[place_rect $orient $origin $x0 $y0 $x1 $y1]
  }
}

# Metal of a via at its origin
proc via_shapes {kind owner via x y} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $::routing_layers} {
      check_shape $kind $owner $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
  }
}

# WIRES AND SUPPLY SHAPES
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bounds [$via getBBox]
          via_shapes wire [$net getName] $via [expr {[$shape xMin] - [$bounds xMin]}] \
            [expr {[$shape yMin] - [$bounds yMin]}]
        } else {
          check_shape wire [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_shapes supply [$net getName] $via {*}[$box getViaXY]
      } else {
        check_shape supply [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]
      }
    }
  }
}

# PINS OF THE DATABASE
# Each pin shape of the database must be a pin shape of the same name in the abstract.
set failed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      check_shape pin $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set shape [list $layer [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
      if {![dict exists $abstract_pins $name] || $shape ni [dict get $abstract_pins $name]} {
        puts "FAIL pin $name on $layer at [um [lrange $shape 1 end]] is not in the abstract"
        set failed 1
      }
    }
  }
}

puts "SHAPES $design: [join [lmap {kind count} $counts {string cat "$kind $count"}] {, }] checked, $routed nets\
  with detailed routing"
dict for {layer list} $offenders {
  puts "FAIL $design $layer: [llength $list] shapes outside the obstruction and the pins, first\
    [join [lrange $list 0 4] {; }]"
  set failed 1
}

# PIN OPENINGS
# A signal pin needs a clear path on its layer from the pin out across the nearest edge, wider than the pin on
# each side by the spacing that the layer asks beside a wide shape, since the kit's LEF has the router treat an
# obstruction as wide metal. An obstruction with a DESIGNRULEWIDTH only has to keep the spacing of that width and
# the pin's. The shapes of a pin's own wires that the abstract adds to the pin need no path of their own: each pin
# shape of the database must have one. A supply pin needs its shapes on its highest layer free.
set database_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set database_pins [$bterm getName],[[$box getTechLayer] getName],[expr {[$box xMin] - $die_x}],[expr {\
        [$box yMin] - $die_y}],[expr {[$box xMax] - $die_x}],[expr {[$box yMax] - $die_y}] 1
    }
  }
}
set open_signal 0
set supply_report {}
foreach mterm [$abstract getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set top_level 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set free 0
    set covered 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] != $top_level} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength [bin_overlaps $obstruction_index [$layer getName] $rect]]} {
          incr covered
        } else {
          incr free
        }
      }
    }
    if {$covered || !$free} {
      puts "FAIL supply pin $name: $covered of [expr {$covered + $free}] shapes on its highest layer under the obstruction"
      set failed 1
    }
    lappend supply_report "$name $free on [[$tech findRoutingLayer $top_level] getName]"
    continue
  }
  set open 1
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {![dict exists $database_pins $name,[$layer getName],$x0,$y0,$x1,$y1]} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      set gaps [list $x0 west [expr {$width - $x1}] east $y0 south [expr {$height - $y1}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      set blocking {}
      foreach rule {wide narrow} {
        if {$rule eq "wide"} {
          set space [$layer getSpacing [expr {min($width, $height)}] $length]
        }
        switch $side {
          west { set clearance [list [lindex $region 0] [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]] }
          east { set clearance [list $x0 [expr {$y0 - $space}] [lindex $region 2] [expr {$y1 + $space}]] }
          south { set clearance [list [expr {$x0 - $space}] [lindex $region 1] [expr {$x1 + $space}] $y1] }
          north { set clearance [list [expr {$x0 - $space}] $y0 [expr {$x1 + $space}] [lindex $region 3]] }
        }
        foreach rect [bin_overlaps $obstruction_index [$layer getName] $clearance] {
          if {$rule eq "wide" && ![dict exists $obstruction_width [$layer getName],$rect]} {
            lappend blocking $rect
          } elseif {$rule eq "narrow" && [dict exists $obstruction_width [$layer getName],$rect]} {
            set rule_width [dict get $obstruction_width [$layer getName],$rect]
            set pin_width [expr {min([$box getDX], [$box getDY])}]
            set narrow_space [$layer getSpacing [expr {max($rule_width, $pin_width)}] $length]
            lassign $clearance cx0 cy0 cx1 cy1
            lassign $rect ox0 oy0 ox1 oy1
            # The narrow clearance is the wide one shrunk to the narrow spacing on the pin's sides.
            set shrink [expr {$space - $narrow_space}]
            if {$side in {west east}} {
              set cy0 [expr {$cy0 + $shrink}]
              set cy1 [expr {$cy1 - $shrink}]
            } else {
              set cx0 [expr {$cx0 + $shrink}]
              set cx1 [expr {$cx1 - $shrink}]
            }
            if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
              lappend blocking $rect
            }
          }
        }
      }
      if {[llength $blocking]} {
        puts "FAIL pin $name on [$layer getName] at [um [list $x0 $y0 $x1 $y1]] has no opening to the $side edge,\
          obstruction [um [lindex $blocking 0]]"
        set open 0
        set failed 1
      }
    }
  }
  incr open_signal $open
}
puts "PINS $design: $open_signal signal pins open to the edge, free supply pin shapes [join $supply_report {, }]"

if {$failed} {
  exit 1
}
puts "PASS every shape of $design on its routing layers lies under the obstruction or in a pin, and every pin\
  is open"
