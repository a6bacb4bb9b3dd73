# RING
set keepout 5.0                       ;# um around the sensor, free of cells and of M1 to M4
set layers {M1 M2 M3 M4}

read_db $::env(KEEPOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SENSOR
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_sensor"} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1} {
  puts "FAIL [llength $sensors] instances of droop_sensor, one expected"
  exit 1
}
set sensor [lindex $sensors 0]
if {![$sensor isPlaced]} {
  puts "FAIL [$sensor getName] is not placed"
  exit 1
}
set box [$sensor getBBox]
set ring [expr {round($keepout * $dbu)}]
set x0 [expr {[$box xMin] - $ring}]
set y0 [expr {[$box yMin] - $ring}]
set x1 [expr {[$box xMax] + $ring}]
set y1 [expr {[$box yMax] + $ring}]
puts [format "SENSOR %s at %.3f %.3f to %.3f %.3f um, ring %.1f um" [$sensor getName] \
  {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] $keepout]

# A shape counts when it overlaps the ring by more than an edge and lies not wholly over the sensor.
proc in_ring {xmin ymin xmax ymax} {
  global x0 y0 x1 y1 box
  if {$xmin >= $x1 || $xmax <= $x0 || $ymin >= $y1 || $ymax <= $y0} {
    return 0
  }
  return [expr {!($xmin >= [$box xMin] && $xmax <= [$box xMax] && $ymin >= [$box yMin] && $ymax <= [$box yMax])}]
}

# A via reaches the metal below and above its cut. Wire shapes name a block's own via by getVia, supply shapes
# by getBlockVia.
proc shape_layers {shape block_via} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# CELLS
set cells {}
foreach inst [$block getInsts] {
  if {$inst eq $sensor} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "FAIL [$inst getName] is not placed"
    exit 1
  }
  set bounds [$inst getBBox]
  if {[in_ring [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    lappend cells [$inst getName]
  }
}

# ROUTING AND SUPPLY SHAPES
set shapes {}
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[in_ring [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          foreach layer [shape_layers $shape getVia] {
            if {$layer in $layers} {
              lappend shapes "[$net getName] $layer"
            }
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_ring [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        foreach layer [shape_layers $shape getBlockVia] {
          if {$layer in $layers} {
            lappend shapes "[$net getName] $layer"
          }
        }
      }
    }
  }
}
if {$routed == 0} {
  puts "FAIL no net of [$block getName] has detailed routing"
  exit 1
}

# RESULT
puts "KEEPOUT cells [llength $cells], M1 to M4 shapes [llength $shapes], over $routed routed nets"
if {[llength $cells]} {
  puts "FAIL cells in the ring: [join [lrange $cells 0 9] {, }][expr {[llength $cells] > 10 ? " and more" : ""}]"
}
if {[llength $shapes]} {
  set offenders [lsort -unique $shapes]
  puts "FAIL shapes in the ring: [join [lrange $offenders 0 9] {, }][expr {[llength $offenders] > 10 ? " and more" : ""}]"
}
if {[llength $cells] || [llength $shapes]} {
  exit 1
}
puts "PASS no cell and no M1 to M4 shape within $keepout um of [$sensor getName]"
