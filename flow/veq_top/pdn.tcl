# SUPPLY NETS
# VDD_SNS is its own net from its own bump to the sensor, and the sensor shares VSS.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# TOP GRID
# Rails on M1 and M2 climb to M5 straps every 2.7 um, and those to the M8 and M9 mesh that the bumps feed. The
# spine's cells read 3.36% of drop on VSS against 2% with M5 at 10.8 um and 1.6 um mesh straps, and 2.73% with
# M5 at 5.4 um; the same analysis on that routed top with M5 at 2.7 um read 2.24%, and with 2.0 um mesh straps
# as well 1.48% (runs, veq_top supply grid). Signal routing used under 3% of M5, and 2.0 um is the widest
# strap that the deck allows on M8 and M9.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.0 -nets {VDD VSS}
set mesh_width 2.0
set mesh_pitch 20.0
set mesh_offset 4.0
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch \
    -offset $mesh_offset -nets {VDD VSS}
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cut pitches keep the stacked vias to the deck's spacing on V6 and V8. A stack from M5 to the 1.6 um M8 strap
# left M6 and M7 pads 1.6 um tall, and M6 may be no taller than 0.64 um (M6.W.2, 138 markers at every such
# crossing, with 30 of V7.M7.EN.1 beside them), so a stack has four rows of cuts.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition brings VDD and VSS out on M6. M7 straps over it, every 5.12 um, join them to the M8 mesh; at
# 10.24 um a partition's cells read 2.69% of drop on VDD at the top (u_ring, run of 22:25).
# The halo is kept on the channel sides only. On the spine sides a 1 um halo stopped the M5 straps short of the
# first rail above the south row, whose cells then read a static drop of 3.2% on VDD.
define_pdn_grid -macro -cells {veq_bank veq_ring} -name partitions -voltage_domains CORE -halo {1 0 1 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 5.12 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# SENSOR
# M7 straps stand over the sensor's M5 supply pins and are joined to them by M6 straps. The VSS straps reach
# the mesh on M8, and the VDD_SNS straps wait for their own M8 straps below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set sensor_west [expr {double([$sensor_box xMin]) / $dbu}]
set sensor_east [expr {double([$sensor_box xMax]) / $dbu}]
set sensor_south [expr {double([$sensor_box yMin]) / $dbu}]
set sensor_north [expr {double([$sensor_box yMax]) / $dbu}]

set supply_pins {}
set supply_pin_bottom [expr {$sensor_north - $sensor_south}]
foreach net {VDD_SNS VSS} {
  foreach mpin [[[$sensor getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend supply_pins [list [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $net]
      set supply_pin_bottom [expr {min($supply_pin_bottom, double([$box yMin]) / $dbu)}]
    }
  }
}
set supply_pins [lsort -real -index 0 $supply_pins]
if {[lmap pin [lrange $supply_pins 0 2] {lindex $pin 1}] ne {VDD_SNS VSS VDD_SNS}} {
  error "sensor supply pins are not VDD_SNS, VSS, VDD_SNS from the west: $supply_pins"
}
set sensor_strap 0.544
set supply_pin_pitch [expr {[lindex $supply_pins 2 0] - [lindex $supply_pins 0 0]}]
set supply_pin_gap [expr {[lindex $supply_pins 1 0] - [lindex $supply_pins 0 0] - $sensor_strap}]

define_pdn_grid -macro -cells {droop_sensor} -name sensor -voltage_domains CORE -halo {5 5 5 5}
add_pdn_stripe -grid sensor -layer M6 -width $sensor_strap -spacing $sensor_strap -pitch 4.0 \
  -offset [expr {$supply_pin_bottom + 1.0}] -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M7 -width $sensor_strap -spacing $supply_pin_gap -pitch $supply_pin_pitch \
  -offset [lindex $supply_pins 0 0] -nets {VDD_SNS VSS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen

# VDD_SNS BUMP
# A macro grid that reaches M8 takes the mesh away over the sensor and its halo, a hole of about 35 x 55 um in
# M8 and M9, so the VDD_SNS straps on M8 and M9 are added by a second run of pdngen, which keeps the shapes of
# the first. They lie in the widest gap between mesh straps under the 16 um bump pad, which is centred on the
# sensor, and stay 2.4 um clear of the mesh, because pdngen drops a strap that comes within about 2 um.
set pad_size 16.0
set pad_x [expr {($sensor_west + $sensor_east) / 2.0}]
set pad_y [expr {($sensor_south + $sensor_north) / 2.0}]
set bump_clearance 2.4
set bump_pitch [expr {2.0 * $mesh_width}]

# Widest gap between mesh straps from low to high, and the first centre and count of the straps that fill it
proc bump_straps {low high} {
  global mesh_width mesh_pitch mesh_offset bump_clearance bump_pitch
  set keep [expr {$mesh_width / 2.0 + $bump_clearance}]
  set gaps {}
  set start $low
  set first_vdd [expr {$mesh_offset + floor(($low - $mesh_offset) / $mesh_pitch) * $mesh_pitch - $mesh_pitch}]
  for {set vdd $first_vdd} {$vdd < $high + $mesh_pitch} {set vdd [expr {$vdd + $mesh_pitch}]} {
    foreach strap [list $vdd [expr {$vdd + 2.0 * $mesh_width}]] {
      if {$strap + $keep > $low && $strap - $keep < $high} {
        lappend gaps [list $start [expr {min($high, $strap - $keep)}]]
        set start [expr {max($low, $strap + $keep)}]
      }
    }
  }
  lappend gaps [list $start $high]
  set best {0 0}
  foreach gap $gaps {
    if {[lindex $gap 1] - [lindex $gap 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $gap
    }
  }
  set room [expr {[lindex $best 1] - [lindex $best 0]}]
  if {$room < $mesh_width} {
    error "no room for a VDD_SNS strap between the mesh straps from $low to $high um"
  }
  set count [expr {int(($room - $mesh_width) / $bump_pitch) + 1}]
  set first [expr {([lindex $best 0] + [lindex $best 1]) / 2.0 - ($count - 1) * $bump_pitch / 2.0}]
  return [list $first $count]
}
lassign [bump_straps $sensor_south $sensor_north] m8_first m8_count
lassign [bump_straps [expr {$pad_x - $pad_size / 2.0}] [expr {$pad_x + $pad_size / 2.0}]] m9_first m9_count
puts [format "VDD_SNS pad at %.3f %.3f um, %d M8 straps from y = %.3f um, %d M9 straps from x = %.3f um" \
  $pad_x $pad_y $m8_count $m8_first $m9_count $m9_first]

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS
define_pdn_grid -macro -cells {droop_sensor} -name sensor_bump -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sensor_bump -layer M8 -width $mesh_width -spacing $mesh_width -pitch $bump_pitch \
  -number_of_straps $m8_count -offset [expr {$m8_first - $sensor_south}] -nets {VDD_SNS}
add_pdn_stripe -grid sensor_bump -layer M9 -width $mesh_width -spacing $mesh_width -pitch $bump_pitch \
  -number_of_straps $m9_count -offset [expr {$m9_first - $sensor_west}] -nets {VDD_SNS}
add_pdn_connect -grid sensor_bump -layers {M7 M8}
add_pdn_connect -grid sensor_bump -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
