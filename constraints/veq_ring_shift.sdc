# Times in ps and capacitances in fF, as the ASAP7 cell libraries.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan input of every register and opens every clock gate. scan_en is held at 1 on the
# registers' SE pins and not at the port, because OpenSTA passes no clock edge through an ICG whose SE is a
# constant 1, which would leave every gated register untimed. The gates' SE is timed as a gating check instead.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN CHAINS
# The top gives its scan ports 2 ns and runs them straight to the partition, so 3 ns covers its wires.
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The top and the tester ignore the outputs while the chains shift. The return bus is not held: the return
# station register beside the north edge is in a chain and shifts with it, so the bus changes on every shift
# edge, and no earlier than that register's fastest clock-to-output (31 ps at FF), as in functional mode. So
# does rst_n: test mode takes the top's rst_n port past its synchronizer, but the partition's reset still comes
# from a register of the top's reset tree (veq_top_reset, ring_reset_q), which is in a chain too. The tester
# holds the AXI and sync inputs.
set held_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* sync_ready}]
set_input_delay {*}$outside -max 3000 [get_ports {rst_n ret_*}]
set_input_delay {*}$outside -min 30 [get_ports {rst_n ret_*}]
set_input_delay {*}$outside -max 3000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set ignored_outputs [get_ports {crd_* rrsp_* init_done axi_awvalid axi_awid* axi_awaddr* axi_awsize* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready sync_valid sync_data*}]
set_output_delay {*}$outside -max 3000 $ignored_outputs
set_output_delay {*}$outside -min 0 $ignored_outputs
