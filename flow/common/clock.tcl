source $::env(VEQ_ROOT)/flow/common/clock_leaves.tcl
set ::leaf_move_um 10
move_leaf_buffers [ord::get_db_block]

# REGISTER TREE LEAVES
# A leaf is a net of the tree that clocks registers and is reached from the clk port through buffers alone, so
# the leaves behind a clock gate are left out.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CLKBUF* $master]} {
      # Dummy loads of the tree are buffers with no output net.
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    }
  }
  if {$registers && $net ne $clock_net} {
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $leaves]} { error "no leaf of the register tree found under [$clock_net getName]" }

# MACRO CLOCK PINS
# Each macro gets a buffer of its own beside its clock pins, driven from two levels above the nearest leaf
# buffer. A macro clock pin loads 25 fF, which no leaf net can take on top of its registers, and the long
# wire to the macro's buffer costs about one level, so the macro is clocked with the registers.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pins_of {}
foreach iterm $::veq_macro_clock_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set number 0
dict for {name iterms} $pins_of {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  set leaf_buffer [[[lindex $best 0] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$number]
  set net [odb::dbNet_create $block clknet_macro_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Macro $name clocked by [$buffer getName] from [$parent getName]"
  incr number
}
global_connect
detailed_placement
source $::env(VEQ_ROOT)/flow/common/scan_order.tcl
set ::clock_tree_built 1
read_sdc $::env(VEQ_SDC_FILE)

# BALANCE
# The tree builder balances the branches behind clock gates and the macro buffers against the free ones only
# coarsely, which left 72 to 96 ps between the earliest and latest leaf nets, more than the window of 55.5 ps
# that the port registers must keep about the mean. Every net of the tree is brought to no more than 35 ps
# before the latest leaf, from the root down, so that a delay that a whole subtree needs is put in once, as high
# as it can go. Leaves within that spread are left alone, which keeps the mean, and with it the insertion delay
# at the top, as low as the window allows.
set ::trim_cell BUFx2_ASAP7_75t_L
set ::trim_tolerance 5.0
set spread 35.0
set ::trim_count 0
source $::env(VEQ_ROOT)/flow/common/clock_trim.tcl
estimate_parasitics -placement

# DELAY BUFFERS OF THE TREE BUILDER
# The tree builder delays the register tree with a chain of delay buffers to meet the clock gates' branches, and
# overshoots in the bank: the free registers came 20 to 30 ps after the gated ones' mean on this estimate, and so
# set the target of the trims below. Each delay buffer is taken out in turn, its loads moved to its input net, and
# stays out only where the latest leaf then comes more than the trim tolerance sooner. Once one branch is no
# longer the latest, another can be, so the buffers are tried again until none comes out. A design takes the
# step by setting VEQ_DELAY_BUFFERS_OUT to 1.
set delay_buffers {}
if {[info exists ::env(VEQ_DELAY_BUFFERS_OUT)] && $::env(VEQ_DELAY_BUFFERS_OUT)} {
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers $inst }
  }
}
set count [llength $delay_buffers]
set latest [latest_leaf $clock_net]
set removed -1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $delay_buffers {
    set output [[$inst findITerm Y] getNet]
    set loads [input_loads $output]
    move_loads $loads [[$inst findITerm A] getNet]
    estimate_parasitics -placement
    set now [latest_leaf $clock_net]
    if {$latest - $now > $::trim_tolerance} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set latest $now
      incr removed
    } else {
      move_loads $loads $output
      lappend kept $inst
    }
  }
  set delay_buffers $kept
}
estimate_parasitics -placement
puts [format "DELAY BUFFERS %d of %d taken out, latest leaf %.1f ps" [expr {$count - [llength $delay_buffers]}] $count \
  $latest]

set roots {}
foreach iterm [input_loads $clock_net] {
  set output [[$iterm getInst] getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [leaf_means [$output getNet]] ne ""} {
    lappend roots [$output getNet]
  }
}
set before [leaf_means $clock_net]
set target [expr {[tcl::mathfunc::max {*}$before] - $spread}]
foreach net $roots {
  balance $net $target
}
set after [leaf_means $clock_net]
puts [format "BALANCE %d leaf nets from %.1f to %.1f ps before, %.1f to %.1f ps after %d trims" [llength $after] \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $::trim_count]

# LATE CLOCK GATES
# A clock gate takes its clock ahead of the tree below it, while an enable from an input port counts from the
# registers' mean arrival, which the port budgets use. In the ring writer the enable of u_wdata.u_second_gate
# comes from axi_wready through three gates; global routing's repair left it at -27.6 ps and the routed rounds
# at -0.8 ps at SS (the build of commit db2331f, runs/make_signoff_2.rst), where the gate was clocked about
# 170 ps before that mean and its 282 registers near it, with 356 ps of setup and 39 ps of hold to spare on
# the sign-off run. Each gate named in VEQ_LATE_GATES gets trim cells ahead of its clock pin, one at a time,
# until its clock comes VEQ_LATE_GATE_PS later on this estimate, at most four; hold repair below then sees the
# later clock at its registers.
set late_gates [expr {[info exists ::env(VEQ_LATE_GATES)] ? $::env(VEQ_LATE_GATES) : {}}]
set late_count 0
foreach name $late_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "clock gate $name named in VEQ_LATE_GATES not found" }
  set clock_pin [$gate findITerm CLK]
  set start [get_property [get_pins $name/CLK] arrival_max_rise]
  set now $start
  lassign [centre $gate] x y
  set cells 0
  while {$now - $start < $::env(VEQ_LATE_GATE_PS)} {
    if {$cells == 4} { error "clock gate $name: four trim cells delay it only [format %.1f [expr {$now - $start}]] ps" }
    set output [clock_buffer late_[incr late_count] $::trim_cell $x $y [$clock_pin getNet]]
    move_loads [list $clock_pin] $output
    incr cells
    estimate_parasitics -placement
    set now [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  puts [format "LATE GATE %s: clock from %.1f to %.1f ps with %d trim cells" $name $start $now $cells]
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival, read again on the balanced tree.
read_sdc $::env(VEQ_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

# REPAIR
# Hold repair needs about two buffers on every SRAM input and more on scan paths between distant leaves, which
# is over the default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
