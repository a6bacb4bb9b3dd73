# Times in ps and capacitances in fF, as the ASAP7 cell libraries.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
# The sensor's reference clock keeps running while the chains shift.
create_clock -name sns_ref_clk -period 10000 [get_ports sns_ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode opens every clock gate and takes rst_n around the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN CHAINS
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds every functional input and ignores every functional output while it shifts, and rst_n is one of
# those inputs here because test_mode takes it straight to the registers. All get the scan ports' 2 ns.
set held_inputs [get_ports {rst_n ing_valid ing_kind* ing_key* ing_data* rsp_ready axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* sync_ready}]
set_input_delay {*}$outside -max 2000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set ignored_outputs [get_ports {ing_ready rsp_valid rsp_data* axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready sync_valid sync_data*}]
set_output_delay {*}$outside -max 2000 $ignored_outputs
set_output_delay {*}$outside -min 0 $ignored_outputs

# RESET SYNCHRONIZER
# Test mode takes rst_n around the synchronizer (veq_top_reset: reset_sync_n = test_mode ? rst_n : sync_second),
# and sync_first drives only sync_second, so in this mode neither flop's state reaches any register. Their
# removal and hold checks against rst_n, which the tester holds while it shifts, are not wanted here; in
# functional mode the synchronizer takes the release in either cycle (constraints/veq_top_func.sdc).
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_reset.sync_*]

# SENSOR CROSSING
# As in functional mode, the code holds for a reference period after code_toggle and is captured two cycles
# after the synchronized toggle, so one clk period of the functional clock bounds code and code_toggle.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks sns_ref_clk] -to [get_clocks clk]
# The first synchronizer stage resolves a late or early edge, so the crossing has no hold check.
set_false_path -hold -from [get_clocks sns_ref_clk] -to [get_clocks clk]
