define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(VEQ_ODB_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers

# PARASITICS
# extract_parasitics rewrites each wire in memory without the patch rectangles of the detailed router. A detailed
# route later in the same session then starts from thousands of markers and routes every net again. The
# extraction therefore runs in a separate session on the input database.
set spef [file rootname $::env(VEQ_ODB_OUT)]_input.spef
exec openroad -no_init -exit << [join [list \
  "read_db $::env(VEQ_ODB_IN)" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
  "write_spef $spef"] "\n"] >@ stdout 2>@ stderr
foreach corner {slow fast} { read_spef -corner $corner $spef }
# The constraints come after the parasitics, as in sign-off. Their port budgets count from the register whose
# clock arrival is nearest the mean; read before the parasitics, they took a register of the ring writer that the
# extracted tree clocks 16 ps later at SS, and the round read hold on ret_data 16 ps better than sign-off did.
read_sdc $::env(VEQ_SDC)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# STATE BEFORE THE REPAIR
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
  dict set wired_before [$net getName] [expr {[$net getWire] ne "NULL"}]
}
proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# REPAIR
# Unchanged nets keep their extracted parasitics, and the nets that the repair touches are estimated. On a routed
# database the buffering and unbuffering moves of setup repair stop with RSZ-0074 (a global route that misses a
# pin), so setup is repaired by sizing and pin swaps only.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(VEQ_ECO_ROUTE_TCL)]} { source $::env(VEQ_ECO_ROUTE_TCL) }
global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off bounds the slew at every clock pin to 60 ps at TT. The tree builder gave one leaf of the bank's
# u_stash.g_entry[3] registers up to 54 um from its buffer, and five of them read 74.7 ps at SS and 68.8 ps at TT
# once routed. Each buffer-driven clock net with a register clock pin over 60 ps at SS, which reads about 1.1 times
# TT on such wires, gets a copy of its buffer among those pins, fed from the same net, so that they keep their depth in the
# tree. Timing repair below sees the new arrivals.
source [file join [file dirname [info script]] clock_trim.tcl]
set slew_limit 60.0
set ::trim_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf_buffer [$driver getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
  set slow {}
  foreach iterm [input_loads $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $slew_limit} {
      lappend slow $iterm
    }
  }
  if {![llength $slow]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $slow {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set output [clock_buffer slew_[incr ::trim_count] [[$leaf_buffer getMaster] getName] \
    [expr {$sum_x / [llength $slow]}] [expr {$sum_y / [llength $slow]}] $parent]
  move_loads $slow $output
  puts "CLOCK SLEW [llength $slow] pins of [$net getName] moved to [$output getName], fed from [$parent getName]"
}
puts "CLOCK SLEW $::trim_count leaf buffers copied"
# Slew and capacitance first: placement repair buffered on estimates, and routing lengthened some of those nets
# past the 320 ps limit at SS (23 pins of the bank in the run of 21:40), which nothing repaired after routing.
# VEQ_ECO_BOUNDS_TCL adds bounds for the repair only, such as the top's share of a partition's port budget, and
# leaves in ::eco_bounds_undo the command that takes them off again.
if {[info exists ::env(VEQ_ECO_BOUNDS_TCL)]} { source $::env(VEQ_ECO_BOUNDS_TCL) }
repair_design
# VEQ_ECO_SETUP_MARGIN, where set, takes the place of SETUP_SLACK_MARGIN here: the changed nets are timed on
# estimates, and routing them took back up to 22 ps of setup in the ring writer's round. A second round
# (VEQ_ECO_ROUND = 2) starts from the first one's routed and extracted database, so that every net it reads is
# extracted, and it aims VEQ_ECO_FINAL_SETUP_MARGIN above zero for setup: it only mends what the first round's
# estimates missed.
set round [expr {[info exists ::env(VEQ_ECO_ROUND)] && $::env(VEQ_ECO_ROUND) ne "" ? $::env(VEQ_ECO_ROUND) : 1}]
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(VEQ_ECO_SETUP_MARGIN)] && $::env(VEQ_ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(VEQ_ECO_SETUP_MARGIN)
}
if {$round == 2} { set setup_margin $::env(VEQ_ECO_FINAL_SETUP_MARGIN) }
puts "ECO: round $round, setup margin $setup_margin ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
repair_timing -setup -hold -sequence sizeup,swap -setup_margin $setup_margin \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::eco_bounds_undo]} { eval $::eco_bounds_undo }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD LEFT BY THE REPAIR
# repair_timing -hold leaves some endpoints below its margin (RSZ-0064): the bank's round of the re-derived
# budget set read -4.6 ps at FF after it on one scan input, as sign-off did later. Each endpoint still under the
# margin gets a buffer in front of it, if its setup slack can take the buffer, and the check repeats up to four
# times. An endpoint whose setup slack is too small is listed and left to sign-off. The nets that the buffers
# make are timed without wires until they are routed, which reads their delay short, so the check errs towards
# another buffer.
proc residual_hold {margin mode} {
  set cell [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]
  if {![llength $cell]} { error "residual hold: no BUFx2_ASAP7_75t_R in the libraries" }
  set cell [lindex $cell 0]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  set kept {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    # Path ends are read out before any other query, which would free them.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $margin] {
      lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set pins {}
    foreach {name hold} $ends {
      if {[lsearch -exact $kept $name] >= 0} continue
      set pin [get_pins -quiet $name]
      set is_port [expr {![llength $pin]}]
      if {$is_port} { set pin [get_ports $name] }
      set setup [get_property $pin slack_max]
      if {$setup < 3.0 * ($margin - $hold) + 30.0} {
        lappend kept $name
        puts [format "ECO HOLD %s: %s at %.1f ps kept, setup slack %.1f ps too small for a buffer" $mode $name \
          $hold $setup]
        continue
      }
      lappend pins [list $pin $name $hold $is_port]
    }
    if {![llength $pins]} break
    foreach entry $pins {
      lassign $entry pin name hold is_port
      if {$is_port} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      } else {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name eco_hold]
      incr added
      puts [format "ECO HOLD %s pass %d: %s at %.1f ps, buffer %s" $mode $pass $name $hold [get_full_name $buffer]]
    }
  }
  puts "ECO HOLD $mode: $added buffers added, [llength $kept] endpoints kept"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
residual_hold $::env(HOLD_SLACK_MARGIN) main
# VEQ_HOLD_SDC names constraints of another mode whose hold checks the round repairs as well, after which the
# main constraints are read again.
if {[info exists ::env(VEQ_HOLD_SDC)] && $::env(VEQ_HOLD_SDC) ne ""} {
  read_sdc $::env(VEQ_HOLD_SDC)
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_worst_slack -min -digits 1
  residual_hold $::env(HOLD_SLACK_MARGIN) other
  # The other mode's case analysis on the scan and test enables stays until it is taken off; the main
  # constraints leave both free in the flow.
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} { unset_case_analysis [get_ports $port] }
  }
  # So do its port delays where the main constraints set none (the top's rst_n kept shift's 2 ns, and the
  # round's last report read -2,343 ps from it).
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $::env(VEQ_SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# LEGALIZATION
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Those whose pins changed, whose cells moved or changed size, or whose wires the repair removed, and any named in
# VEQ_ECO_NETS. The repair removes the wires of nets around the sizing and pin swaps that it tries, also where it
# takes the move back. A net that the router stops on with DRT-1231 (a pin without an access point) goes in
# VEQ_ECO_NETS for the next run.
set changed {}
set reasons {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
    dict incr reasons pins
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
      dict set changed $name $net
      dict incr reasons cells
      break
    }
  }
  if {![dict exists $changed $name] && [dict get $wired_before $name] && [$net getWire] eq "NULL"} {
    dict set changed $name $net
    dict incr reasons wires
  }
}
if {[info exists ::env(VEQ_ECO_NETS)]} {
  foreach name $::env(VEQ_ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "VEQ_ECO_NETS names $name, which is not in the database" }
    dict set changed $name $net
    dict incr reasons named
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router leaves a net without guides unrouted and reports no marker for it.
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "net $name lost its wires but has no route guides"
  }
}
set counts [lmap {reason number} $reasons {list $number $reason}]
puts "ECO: [dict size $changed] nets to route again ([join $counts {, }])"

# DETAILED ROUTE
# Started on a database with wires, the router keeps them and routes the nets without wires in its first pass.
# Later passes rip up nets around markers, and they need the guides of every net.
# A net's record is its wires' shapes and vias, sorted, so that a wire that the router writes back with the same
# geometry counts as kept: the top's clock nets, whose routing rule the round takes off, come back with the same
# shapes and without the rule in their encoding.
set ::record_path [odb::dbWirePath]
set ::record_shape [odb::dbWirePathShape]
set ::record_iterator [odb::dbWirePathItr]
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set record {}
  $::record_iterator begin $wire
  while {[$::record_iterator getNextPath $::record_path]} {
    while {[$::record_iterator getNextShape $::record_shape]} {
      set shape [$::record_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend record [list [$via getName] [$shape xMin] [$shape yMin]]
      } else {
        lappend record [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $record]
}
set wires_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set wires_before [$net getName] [wire_record $net] }
}
set router_log [file rootname $::env(VEQ_DRC_OUT)]_drt.log
if {[dict size $changed] == 0} {
  # Nothing to route again: the database goes on as it came.
  puts "ECO: round $round changed no net, the router is not run"
  set fh [open $::env(VEQ_DRC_OUT) w]
  close $fh
} else {
  # The router can stop on a pin without an access point (DRT-1231) on a net beside the changed ones. Such a net
  # loses its wires too and the router starts again, up to three times; the stops are listed in the log.
  set start [clock seconds]
  set restarts 0
  while {[catch {
    tee -file $router_log [list detailed_route -output_drc $::env(VEQ_DRC_OUT) \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
  } message]} {
    set log [open $router_log]
    set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $log]]
    close $log
    if {![llength $lines]} { error $message }
    if {$restarts == 3} {
      error "detailed_route stopped on pins without access points after $restarts restarts, route again with\
        their nets in VEQ_ECO_NETS:\n[join $lines \n]"
    }
    incr restarts
    foreach line $lines {
      if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
        error "no pin read from the router's line: $line"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "no instance $inst_name from the router's line: $line" }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} { error "pin $inst_name/$pin_name has no net" }
      puts "ECO: restart $restarts, [$net getName] routed again for $line"
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set changed [$net getName] $net
      dict incr reasons access
    }
  }
  set wall [expr {[clock seconds] - $start}]

  # ROUTER CHECKS
  # A router that started over would rewrite nets far beyond the changed ones and open with markers in the tens of
  # thousands, as an earlier round did.
  set log [open $router_log]
  set markers {}
  set elapsed ""
  set finished 0
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> number]} { lappend markers $number }
    if {[string match "*DRT-0198*" $line]} { set finished 1 }
    if {$finished && [regexp {DRT-0267\].*elapsed time = ([0-9:]+)} $line -> elapsed]} { set finished 0 }
  }
  close $log
  if {![llength $markers] || $elapsed eq ""} { error "no pass or no run time of the router found in $router_log" }
  set rewritten 0
  set others {}
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    set after [wire_record $net]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[dict exists $changed $name] && $after eq "" && $terms > 1} { lappend unrouted $name }
    if {$after eq $before} continue
    incr rewritten
    if {![dict exists $changed $name]} { lappend others $name }
  }
  set count [dict size $changed]
  puts "ECO: the router rewrote $rewritten nets, [expr {$rewritten - [llength $others]}] of the $count changed ones\
    and [llength $others] others, in $elapsed (router) and $wall s (wall)"
  puts "ECO: markers after each pass: [join $markers { }]"
  if {[llength $others]} { puts "ECO: other nets rewritten: [lrange $others 0 49]" }
  # Around the changed nets the router also rewrites neighbours, clock nets with their wider spacing among them
  # (212 beside 57 changed nets in the bank), so the bound is a share of all routed nets.
  set routed [dict size [dict filter $wires_before value ?*]]
  if {[llength $others] > 0.05 * $routed} {
    error "the router rewrote [llength $others] of $routed routed nets that the round did not change, against\
      $count changed"
  }
  # A second round starts from the first one's database, which may carry up to about 150 markers of its last pass.
  if {[lindex $markers 0] > 10 * $count + 500} {
    error "the router's first pass left [lindex $markers 0] markers for $count changed nets"
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] changed nets are still without wires: [lrange $unrouted 0 9]"
  }
}

write_db $::env(VEQ_ODB_OUT)

# TIMING AFTER THE ROUND
# The database is written, so the extraction may now rewrite the wires in this session.
set spef [file rootname $::env(VEQ_ODB_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
