source flow/veq_top/setup.tcl
source flow/veq_top/settings.tcl

read_db $top_build/routed_global.odb
read_sdc constraints/veq_top_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5 rather than at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# TRUNK
source flow/veq_top/trunk.tcl

# TOP REGISTER TREES
# Only the group taps and the gated nets are given to the tree builder, which leaves the trunk as it stands.
# The gated nets must be listed too, since it builds no tree on a net left off the list.
set clock_nets {}
dict for {name net} $top_nets {
  lappend clock_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable

# SENSOR REFERENCE CLOCK
# sns_ref_clk runs about 300 um from its west-edge port to the sensor, which a BUFx2 port driver leaves at
# about 660 ps of slew at SS against the pin's 320 ps limit, so its wire gets buffers.
repair_clock_nets -max_wire_length 130

# LEAF BUFFERS
# As in the partitions, each leaf buffer far from its registers is moved to them (flow/common/clock_leaves.tcl).
# The routed top of the run of 22:25 had 110 ps of clock slew at TT against 60 on five registers of u_response.
source flow/common/clock_leaves.tcl
set ::leaf_move_um 10
move_leaf_buffers $block
detailed_placement -max_displacement {2000 200}

# BALANCE
# The top's leaf nets are brought to the partitions' mean arrival from the tap down. At each net of a tree,
# trims go in until its latest leaf below meets the target, and then each net that it drives is balanced in
# turn, so that a shared delay is put in once, as high in the tree as it can go.
estimate_parasitics -placement
set partition_mean 0.0
foreach iterm $partition_pins {
  set partition_mean [expr {$partition_mean + [partition_arrival $iterm] / [llength $partition_pins]}]
}
puts [format "BALANCE partitions' mean arrival %.1f ps" $partition_mean]
dict for {name net} $top_nets {
  set before [leaf_means $net]
  set count $trim_count
  balance $net $partition_mean
  set after [leaf_means $net]
  puts [format "BALANCE %-12s %3d leaf nets from %.1f to %.1f ps before, %.1f to %.1f ps after %d trims" $name \
    [llength $after] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [expr {$trim_count - $count}]]
}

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
