# Times in ps and capacitances in fF, as the ASAP7 cell libraries.

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off. The implementation flow reads this file with VEQ_FLOW set and leaves both
# inputs free, so that placement and hold repair also see the shift paths.
if {![info exists ::env(VEQ_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist only at the typical corner, so their instances take 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# PORT ELECTRICALS
set inputs [get_ports {rst_n scan_en test_mode scan_in* ret_* axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* sync_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RETURN BUS
# Driven by the return station register beside the north edge, whose fastest clock-to-output is 31 ps at FF.
set_input_delay {*}$outside -max 400 [get_ports ret_*]
set_input_delay {*}$outside -min 30 [get_ports ret_*]

# The figures are the budget set of doc/budgets.rst, re-derived from the top's timing (its table Measured at
# the four placements) with about 40 ps to spare on each maximum.

# CREDITS AND RESPONSES
# Captured by registers in the top's west strip, across the spine. rrsp_ measured down to -102.7 ps, where the
# capturing register's late clock arrival meets the ring writer's early one.
set_output_delay {*}$outside -max 650 [get_ports {crd_* rrsp_*}]
set_output_delay {*}$outside -min 0 [get_ports crd_*]
set_output_delay {*}$outside -min -120 [get_ports rrsp_*]

# AXI WRITE MASTER
# The top's own 440 ps at its ports, its port buffers, hold buffers and the wire to the east edge: 601.2 ps in
# (axi_bvalid) and 555.3 ps out measured.
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awsize* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$outside -max 650 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 600 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SYNC COMPLETIONS
# The top's own 500 ps at its ports and the same path to the east edge: 659.4 ps in and 616.2 ps out measured.
set_input_delay {*}$outside -max 700 [get_ports sync_ready]
set_input_delay {*}$outside -min 0 [get_ports sync_ready]
set_output_delay {*}$outside -max 660 [get_ports {sync_valid sync_data*}]
set_output_delay {*}$outside -min 0 [get_ports {sync_valid sync_data*}]

# RESET AND STATUS
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]
set_output_delay {*}$outside -max 650 [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# SCAN AND TEST
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
