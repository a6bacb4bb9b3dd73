source flow/veq_top/setup.tcl
source flow/veq_top/settings.tcl

read_db $top_build/routed_global.odb
read_sdc constraints/veq_top_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREE
# Clock wires are estimated on M5, which the tree uses, rather than at the platform's average of 51 ohm/um.
# The partitions' clock pins are sinks like the top's own registers. Their views carry the partitions' own
# insertion delay, which the tree builder balances the top's registers against.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# TIMING REPAIR
# The port budgets count from the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc constraints/veq_top_func.sdc
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement {2000 200}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1 > $top_build/cts_latency.txt
report_clock_skew -setup -digits 1 >> $top_build/cts_latency.txt
report_worst_slack -max -digits 1 > $top_build/cts_wns.txt
report_tns -digits 1 >> $top_build/cts_wns.txt
report_worst_slack -min -digits 1 >> $top_build/cts_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $top_build/cts_paths.txt
write_db $top_build/cts.odb
