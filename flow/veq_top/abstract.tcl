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
read_sdc $out_dir/${partition}_$corner.sdc

source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner $out_dir/${partition}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$partition.lef
}
