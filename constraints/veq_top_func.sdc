# Times in ps and capacitances in fF, as the ASAP7 cell libraries.

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name sns_ref_clk -period 10000 [get_ports sns_ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift and the reset bypass off. The implementation flow reads this file with VEQ_FLOW
# set and leaves both inputs free, so that repair buffers scan_en to its 2,253 scan enables, which a constant
# net never gets, and hold repair also sees the shift paths.
if {![info exists ::env(VEQ_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist only at the typical corner, so their instances take 10% where the flat netlist has them.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# PORT ELECTRICALS
set clock_ports [get_ports {clk sns_ref_clk}]
set inputs [get_ports {rst_n ing_valid ing_kind* ing_key* ing_data* rsp_ready axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* sync_ready scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INGRESS
set_input_delay {*}$outside -max 600 [get_ports {ing_valid ing_kind* ing_key* ing_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_kind* ing_key* ing_data*}]
set_output_delay {*}$outside -max 600 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

# RESPONSES
set_input_delay {*}$outside -max 500 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$outside -max 500 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data*}]

# AXI WRITE MASTER
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$outside -max 440 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 440 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SYNC COMPLETIONS
set_input_delay {*}$outside -max 500 [get_ports sync_ready]
set_input_delay {*}$outside -min 0 [get_ports sync_ready]
set_output_delay {*}$outside -max 500 [get_ports {sync_valid sync_data*}]
set_output_delay {*}$outside -min 0 [get_ports {sync_valid sync_data*}]

# SCAN AND TEST ENABLES
# In the implementation flow only, where both are free. Sign-off holds both constant in every mode (case
# analysis here and in constraints/veq_top_shift.sdc), so no path starts at them there, and the flow times none
# either; repair still buffers them against the slew, capacitance and fanout limits from this driver.
if {[info exists ::env(VEQ_FLOW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}

# SCAN PORTS
# The chains carry no data in this mode. The ports sit on the west edge and the chains of bank 2 and the ring
# writer end about 450 um away, so the outside keeps 300 ps and the die the rest.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# The flow times the scan outputs 60 ps tighter. Flat timing reads their paths from the partitions' chain tails
# about 50 ps worse than the top does on the partitions' views (scan_out[6]: +28.7 ps at the top, -21.4 ps flat;
# runs/veq_top_route4.rst, Flat timing). The top's outside reference is the mean arrival of its own registers
# and the flat one that of every register, which accounts for about 10 ps of it. Sign-off keeps the 300 ps.
if {[info exists ::env(VEQ_FLOW)]} {
  set_output_delay {*}$outside -max 360 [get_ports scan_out*]
}

# RESET
# rst_n is asserted asynchronously and released through the synchronizer, so only its wire to the synchronizer is bounded, to one cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# The synchronizer takes the release in either cycle, so no hold check is wanted on the asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# SENSOR CROSSING
# The code holds for at least one reference period after code_toggle, and it is captured two cycles after the
# synchronized toggle, so a bound of one clk cycle on both code and code_toggle keeps the capture safe.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks sns_ref_clk] -to [get_clocks clk]
# The first synchronizer stage resolves a late or early edge, so the crossing has no hold check.
set_false_path -hold -from [get_clocks sns_ref_clk] -to [get_clocks clk]
