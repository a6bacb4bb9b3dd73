set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set partition $::env(PARTITION)
set corner $::env(TOP_CORNER)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set out_dir $::env(TOP_ABSTRACTS)

# VIEWS OF ONE CORNER
# One corner a session: with several loaded, every view takes the slow clock-to-output.
foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(PARTITION_DB)

# DESIGNED PINS
# The partition flow's I/O placement step spreads the pins over both long edges, away from the sides that face
# the spine. With TOP_RESTORE_PINS set, the partition's own pin script puts them back before the views are
# written, and the wires from the placed cells to the restored pins are timed as they stand.
if {$::env(TOP_RESTORE_PINS)} {
  set block [ord::get_db_block]
  set before {}
  foreach bterm [$block getBTerms] {
    dict set before [$bterm getName] [[$bterm getBBox] xMin],[[$bterm getBBox] yMin]
  }
  set ::env(VEQ_ROOT) [pwd]
  source flow/$partition/pins.tcl
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[dict get $before [$bterm getName]] ne "[[$bterm getBBox] xMin],[[$bterm getBBox] yMin]"} {
      incr moved
    }
  }
  puts "ABSTRACT $partition: $moved of [llength [$block getBTerms]] pins moved back to their designed places"
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# The driving cell would be counted into every arc of the model, so its lines are left out.
set source [open $::env(PARTITION_SDC)]
set filtered [open $out_dir/${partition}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $source
close $filtered
# A database with its clock tree is timed with propagated clocks, so that the views carry the partition's own
# insertion delay to its registers and SRAMs.
set ::clock_tree_built [expr {[info exists ::env(PARTITION_TREE)] && $::env(PARTITION_TREE)}]
read_sdc $out_dir/${partition}_$corner.sdc

# A routed partition is timed on its extracted parasitics, a placed one on the placement estimate.
source $platform/setRC.tcl
if {[info exists ::env(PARTITION_SPEF)] && $::env(PARTITION_SPEF) ne ""} {
  read_spef $::env(PARTITION_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner $out_dir/${partition}_$corner.lib
if {$corner eq "ss"} {
  # MEAN INSERTION DELAY
  # The top's trunk taps each partition so that the partitions' register and SRAM clock pins meet on average,
  # so the mean late arrival from the clk pin is written beside the views.
  set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
  if {![llength $arrivals]} { error "no register clock pin found in $partition" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $out_dir/${partition}_insertion.txt w]
  puts $file [format "%.1f" $mean]
  close $file
  puts [format "ABSTRACT %s: mean insertion %.1f ps over %d clock pins, %.1f to %.1f" $partition $mean \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

  write_abstract_lef -bloat_occupied_layers $out_dir/$partition.lef

  # PIN ACCESS
  # The bloated obstruction covers the partition on M1 to M6 and 0.02 um past its edge, so the pins on M4 and
  # M5 lie inside it and the top's router finds no access point (DRT-0073). On those two layers it stops
  # 0.1 um inside the edge instead, which leaves the outer part of every pin free.
  set file [open $out_dir/$partition.lef]
  set text [read $file]
  close $file
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
  set inner [format "RECT  0.1 0.1 %.3f %.3f ;" [expr {$width - 0.1}] [expr {$height - 0.1}]]
  set start [string first "  OBS" $text]
  set obstruction [string range $text $start end]
  foreach layer {M4 M5} {
    if {![regsub [format {(LAYER %s ;\s+)RECT[^;]+;} $layer] $obstruction "\\1$inner" obstruction]} {
      error "no $layer obstruction in the abstract of $partition"
    }
  }
  set text [string range $text 0 [expr {$start - 1}]]$obstruction
  set file [open $out_dir/$partition.lef w]
  puts -nonewline $file $text
  close $file
}
