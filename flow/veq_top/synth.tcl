yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(TOP_BUILD)
set abstract_dir $::env(TOP_ABSTRACTS)

# LIBRARIES
set cell_libs {}
foreach vt {R L} {
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $cell_libs {
  read_liberty -lib $lib
}

# The partitions and the sensor stay black boxes, known by their views.
read_liberty -lib $abstract_dir/veq_bank_ss.lib
read_liberty -lib $abstract_dir/veq_ring_ss.lib
read_liberty -lib views/droop_sensor_ss.lib

# RTL
set sources [list rtl/veq_pkg.sv rtl/common/veq_clock_gate.sv rtl/common/veq_sync2.sv]
foreach file [lsort [glob rtl/top/veq_top*.sv]] {
  lappend sources $file
}
read_slang {*}$sources --top veq_top
hierarchy -check -top veq_top

# The return merge keeps its two partial ORs as nets, so that the bank 3 and bank 0 join, the bank 1 join
# and the bank 2 join stay separate gates that the floorplan can place along the spine.
# read_slang elaborates the top into one module, so the nets are found by their hierarchical names.
set partial_ors {veq_top/w:u_return_merge.join_west veq_top/w:u_return_merge.join_middle}
select -assert-count 2 {*}$partial_ors
setattr -set keep 1 {*}$partial_ors

# GENERIC SYNTHESIS
synth -top veq_top -flatten
chformal -remove

# Registers take the names of the signals that they drive, so that the floorplan can find them.
yosys rename -wire {t:$_*DFF*_}
opt -purge

# MAPPING
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the router.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt -purge
abc -D 1111 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST CLEANUP
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
# Internal buses only: the ports stay buses, so that the layout knows them as scan_in[0] and not as escaped names.
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
