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
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# PORT ELECTRICALS
set inputs [get_ports {rst_n scan_en test_mode scan_in* dsp_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The figures are the budget set of doc/budgets.rst, re-derived from the top's timing at all four bank
# placements (its table Measured at the four placements) with about 40 ps to spare on each maximum.

# DISPATCH BUS
# Driven by the dispatch register in the top's west strip, whose fastest clock-to-output is 31 ps at FF. The
# latest arrival measured was 641.4 ps at bank 2.
set_input_delay {*}$outside -max 680 [get_ports dsp_*]
set_input_delay {*}$outside -min 30 [get_ports dsp_*]

# RETURN BUS
# Captured by the return station register after the OR merge along the spine: 738.0 ps at banks 0 and 3, and
# down to -63.8 ps at bank 2 at SS (the build of commit db2331f), where the station's late clock arrival meets
# the bank's early one.
set_output_delay {*}$outside -max 780 [get_ports ret_*]
set_output_delay {*}$outside -min -75 [get_ports ret_*]

# RESET AND STATUS
# rst_n measured 27.4 ps at the earliest (bank 2, FF), init_done -30.8 ps (bank 3, SS).
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set_output_delay {*}$outside -max 650 [get_ports init_done]
set_output_delay {*}$outside -min -50 [get_ports init_done]

# SCAN AND TEST
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
