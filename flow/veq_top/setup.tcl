set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top_build $::env(TOP_BUILD)
set abstract_dir $::env(TOP_ABSTRACTS)
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "ss"}]
set kit_corner [dict get {ss SS tt TT ff FF} $corner]

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef views/droop_sensor.lef
read_lef $abstract_dir/veq_bank.lef
read_lef $abstract_dir/veq_ring.lef

# TIMING VIEWS
foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
read_liberty views/droop_sensor_$corner.lib
read_liberty $abstract_dir/veq_bank_$corner.lib
read_liberty $abstract_dir/veq_ring_$corner.lib
