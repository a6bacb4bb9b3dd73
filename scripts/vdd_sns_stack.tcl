# Run by openroad: STACK_DB, and STACK_CASE for a Tcl file that changes the database before the check.

set pad_size 16.0
set stack_layers {M5 M6 M7 M8 M9}

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

if {[catch {read_db $::env(STACK_DB)} message]} {
  result database 0 "cannot read $::env(STACK_DB): $message"
  exit 1
}
if {[info exists ::env(STACK_CASE)] && $::env(STACK_CASE) ne ""} {
  source $::env(STACK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set sensor [$block findInst u_sensor]
set sns [$block findNet VDD_SNS]
if {$sensor eq "NULL" || $sns eq "NULL"} {
  result sensor 0 "u_sensor or the VDD_SNS net is missing"
  exit 1
}
set sensor_box [$sensor getBBox]
set sensor_rect [list [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]]

# SUPPLY SHAPES
# Each wire is kept as {layer rect}, and each via as {bottom top rect}.
proc via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
foreach name {VDD VSS VDD_SNS} {
  set wires($name) {}
  set vias($name) {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        lappend vias($name) [list {*}[via_layers $sbox] $rect]
      } else {
        lappend wires($name) [list [[$sbox getTechLayer] getName] $rect]
      }
    }
  }
}

# The sensor's own VDD_SNS pins stand in for M5 wires.
foreach geometry [[$sensor findITerm VDD_SNS] getGeometries] {
  lassign $geometry layer rect
  lappend wires(VDD_SNS) [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
}

# VDD_SNS BY LAYER
foreach layer [lrange $stack_layers 1 end] {
  set shapes [lsearch -all -inline -index 0 $wires(VDD_SNS) $layer]
  set listed {}
  foreach shape $shapes {
    lassign [lindex $shape 1] x0 y0 x1 y1
    lappend listed "([um $x0] [um $y0] [um $x1] [um $y1])"
  }
  puts "VDD_SNS $layer [llength $shapes] wires $listed"
  result wires_$layer [expr {[llength $shapes] > 0}] "[llength $shapes] VDD_SNS wires on $layer"
}

# Each level of the stack has a via that lands on VDD_SNS metal both below and above it.
foreach bottom [lrange $stack_layers 0 end-1] top [lrange $stack_layers 1 end] {
  set count 0
  set landed 0
  foreach via $vias(VDD_SNS) {
    lassign $via via_bottom via_top rect
    if {$via_bottom ne $bottom || $via_top ne $top} {
      continue
    }
    incr count
    set below 0
    set above 0
    foreach wire $wires(VDD_SNS) {
      if {[overlaps $rect [lindex $wire 1]]} {
        if {[lindex $wire 0] eq $bottom} {
          set below 1
        } elseif {[lindex $wire 0] eq $top} {
          set above 1
        }
      }
    }
    if {$below && $above} {
      incr landed
    }
  }
  puts "VDD_SNS $bottom-$top $count vias"
  result vias_$bottom-$top [expr {$landed > 0}] "$landed of $count vias land on VDD_SNS on both layers"
}

# BUMP PAD
# The pad is centred on the sensor, and the M9 straps under it are the only way in for VDD_SNS.
set pad_half [expr {round($pad_size / 2.0 * $dbu)}]
set centre_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
set centre_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
set pad [list [expr {$centre_x - $pad_half}] [expr {$centre_y - $pad_half}] \
  [expr {$centre_x + $pad_half}] [expr {$centre_y + $pad_half}]]
set outside 0
foreach wire [lsearch -all -inline -index 0 $wires(VDD_SNS) M9] {
  lassign [lindex $wire 1] x0 y0 x1 y1
  if {$x0 < [lindex $pad 0] || $y0 < [lindex $pad 1] || $x1 > [lindex $pad 2] || $y1 > [lindex $pad 3]} {
    incr outside
  }
}
result m9_under_pad [expr {$outside == 0}] \
  "$outside M9 VDD_SNS wires outside the pad ([join [lmap value $pad {um $value}]])"

# SHORTS
set shorts {}
foreach wire $wires(VDD_SNS) {
  foreach other [concat $wires(VDD) $wires(VSS)] {
    if {[lindex $wire 0] eq [lindex $other 0] && [overlaps [lindex $wire 1] [lindex $other 1]]} {
      lappend shorts [lindex $wire 0]
    }
  }
}
result no_shorts [expr {[llength $shorts] == 0}] \
  "[llength $shorts] VDD_SNS wires overlap VDD or VSS [lsort -unique $shorts]"

# SENSOR VSS
# The sensor's VSS straps reach the mesh through M7 to M8 vias over the sensor.
set ground 0
foreach via $vias(VSS) {
  if {[lrange $via 0 1] eq {M7 M8} && [overlaps [lindex $via 2] $sensor_rect]} {
    incr ground
  }
}
result sensor_vss_mesh [expr {$ground > 0}] "$ground VSS vias from M7 to M8 over the sensor"

exit [expr {$failures > 0}]
