source flow/veq_top/setup.tcl
source flow/veq_top/settings.tcl

read_verilog $top_build/synth.v
link_design veq_top
read_sdc constraints/veq_top_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PARTITION SIZES
set bank_master [$db findMaster veq_bank]
set ring_master [$db findMaster veq_ring]
set sensor_master [$db findMaster droop_sensor]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set ring_width [um [$ring_master getWidth]]
set ring_height [um [$ring_master getHeight]]
set sensor_width [um [$sensor_master getWidth]]
set sensor_height [um [$sensor_master getHeight]]

# OUTLINE
# The die is the largest of three needs: two rows and the spine, the north row of three banks,
# and the south row, where the ring writer and the east strip must fit east of the sensor keep-out.
set row_height [expr {max($bank_height, $ring_height, $min_row_height)}]
set keepout_half [expr {$sensor_width / 2.0 + $sensor_keepout}]
set width_by_rows [expr {$outline_aspect * (2.0 * $row_height + $spine_height)}]
set width_by_north [expr {$min_west_strip + 3.0 * $bank_width + 2.0 * $channel_width}]
set width_by_south [expr {($keepout_half + $ring_width + $min_east_strip) / (1.0 - $sensor_x_fraction)}]
set die_width [expr {max($width_by_rows, $width_by_north, $width_by_south)}]

# The height is a whole number of 1.08 um, four rows, so that the width is a multiple of 2.16 um and lies on
# both the 0.054 um site grid and the 0.048 um grid that macros snap to.
set die_height [expr {ceil($die_width / $outline_aspect / 1.08) * 1.08}]
set die_width [expr {$outline_aspect * $die_height}]
set spine_bottom $row_height
set spine_top [expr {$die_height - $row_height}]
set channel [expr {round($channel_width / 0.048) * 0.048}]
set west_strip [expr {$die_width - 3.0 * $bank_width - 2.0 * $channel}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The bottom row's VSS rail lies on the die edge, where pdngen removes its vias (PDN-0195), so the row goes.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} { odb::dbRow_destroy $row }
}
puts [format "FLOORPLAN die %.3f x %.3f um, rows %.3f um, spine %.3f um, west strip %.3f um" \
  $die_width $die_height $row_height [expr {$spine_top - $spine_bottom}] $west_strip]

# SENSOR
# Its origin is kept on the M5 track grid so that its pins sit on tracks.
set sensor_centre_x [expr {$sensor_x_fraction * $die_width}]
set sensor_centre_y [expr {$sensor_y_fraction * $die_height}]
set sensor_x [expr {round(($sensor_centre_x - $sensor_width / 2.0) / 0.048) * 0.048}]
set sensor_y [expr {round(($sensor_centre_y - $sensor_height / 2.0) / 0.27) * 0.27}]
place_macro -macro_name u_sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact

set keepout_west [expr {$sensor_x - $sensor_keepout}]
set keepout_east [expr {$sensor_x + $sensor_width + $sensor_keepout}]
set keepout_south [expr {$sensor_y - $sensor_keepout}]
set keepout_north [expr {$sensor_y + $sensor_height + $sensor_keepout}]
set keepout [list [expr {round($keepout_west * $dbu)}] [expr {round($keepout_south * $dbu)}] \
  [expr {round($keepout_east * $dbu)}] [expr {round($keepout_north * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}
# The same ring as the sensor's halo, so that rows stop at the keep-out and no endcap lands in it.
odb::dbBox_create [$block findInst u_sensor] {*}[lrepeat 4 [expr {round($sensor_keepout * $dbu)}]]

# PARTITIONS
# Banks are one partition placed four times: R0 in the north row and MX in the south row,
# so that the dispatch and return pins of all four face the spine.
# The north row is laid from the east edge, so that bank 2 ends flush with it.
set bank_pitch [expr {$bank_width + $channel}]
set north_y [expr {$die_height - $bank_height}]
set bank2_x [expr {$die_width - $bank_width}]
place_macro -macro_name u_bank2 -location [list $bank2_x $north_y] -orientation R0
place_macro -macro_name u_bank1 -location [list [expr {$bank2_x - $bank_pitch}] $north_y] -orientation R0
place_macro -macro_name u_bank0 -location [list [expr {$bank2_x - 2.0 * $bank_pitch}] $north_y] -orientation R0
place_macro -macro_name u_bank3 -location [list [expr {$bank2_x - 2.0 * $bank_pitch}] 0] -orientation MX

# The ring writer's west edge is on the keep-out's east edge, its SRAMs next to the sensor.
place_macro -macro_name u_ring -location [list $keepout_east 0] -orientation R0

foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_ring u_sensor} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-8s %-3s %.3f %.3f %.3f %.3f" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ROWS AND TAPS
cut_rows -halo_width_x 1 -halo_width_y 1
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 1

# PORT PINS
# Ingress and responses enter on the west edge, centred on the spine. Clocks, reset and scan sit
# below them. The AXI and sync ports leave on the east edge beside the ring writer.
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set west_pins [pin_names {ing_* rsp_*}]
set west_span [expr {[llength $west_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" [expr {$spine_centre - $west_span / 2.0}] [expr {$spine_centre + $west_span / 2.0}]]

set control_pins [pin_names {sns_ref_clk rst_n scan_en test_mode scan_in* scan_out*}]
set control_top [expr {$spine_centre - $west_span / 2.0 - 2.0}]
set_io_pin_constraint -pin_names $control_pins \
  -region [format "left:%.3f-%.3f" [expr {$control_top - [llength $control_pins] * $pin_pitch}] $control_top]

# The east pins take the same span as the ring writer's own AXI and sync pins, so that the wires across the
# east strip run straight.
set east_pins [pin_names {axi_* sync_*}]
set ring_east_low $die_height
set ring_east_high 0
foreach iterm [[$block findInst u_ring] getITerms] {
  if {[string match {axi_*} [[$iterm getMTerm] getName]] || [string match {sync_*} [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    set ring_east_low [expr {min($ring_east_low, [um [$box yMin]])}]
    set ring_east_high [expr {max($ring_east_high, [um [$box yMax]])}]
  }
}
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $ring_east_low $ring_east_high]

# The clock port is on the south edge below the middle of the partitions' clock pins, where the clock trunk
# branches, or just west of the sensor keep-out if that middle lies over it. From the west edge the trunk to
# the farthest partition pin would be about 440 um long, and from here it is about 250 um.
set clock_pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {veq_bank veq_ring}} {
    set box [[$inst findITerm clk] getBBox]
    lappend clock_pin_xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set clock_x [expr {([tcl::mathfunc::min {*}$clock_pin_xs] + [tcl::mathfunc::max {*}$clock_pin_xs]) / 2.0}]
if {$clock_x > $keepout_west - 3.0 && $clock_x < $keepout_east + 3.0} {
  set clock_x [expr {$keepout_west - 3.0}]
}
set clock_layer_width [um [[[$db getTech] findLayer M5] getWidth]]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size [list $clock_layer_width 0.4] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch -corner_avoidance 5

# SCAN FLOPS
source flow/veq_top/scan_swap.tcl

# POWER GRID
source flow/veq_top/pdn.tcl

write_db $top_build/floorplan.odb
