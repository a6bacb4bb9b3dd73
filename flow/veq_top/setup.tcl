set platform $::env(FLOW_HOME)/platforms/asap7
# The functional constraints leave scan_en and test_mode free for the flow (constraints/veq_top_func.sdc).
set ::env(VEQ_FLOW) 1
set lib_dir $platform/lib/NLDM
set top_build $::env(TOP_BUILD)
set abstract_dir $::env(TOP_ABSTRACTS)
# A view session names its one corner. The flow's own sessions time SS and FF together, so that hold is
# repaired where it binds.
if {[info exists ::env(TOP_CORNER)]} {
  set corners [list $::env(TOP_CORNER)]
} else {
  set corners {ss ff}
}
set corner [lindex $corners 0]

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef views/droop_sensor.lef
read_lef $abstract_dir/veq_bank.lef
read_lef $abstract_dir/veq_ring.lef

# TIMING VIEWS
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set kit [dict get {ss SS tt TT ff FF} $view_corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {R L} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
  }
  read_liberty {*}$corner_option views/droop_sensor_$view_corner.lib
  read_liberty {*}$corner_option $abstract_dir/veq_bank_$view_corner.lib
  read_liberty {*}$corner_option $abstract_dir/veq_ring_$view_corner.lib
}
