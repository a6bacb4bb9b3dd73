# ROUTE ECO
# One round on the routed database: the signal nets named in the router's last report are routed again, and
# setup and hold are repaired on extracted parasitics. The router can leave a few markers that its
# stubborn-tile passes keep failing on, most beside the via stacks under the supply straps, and hold can fail
# where global routing took a gated clock net around a crowded region. Every net whose pins changed or moved
# loses its wires and is routed again from fresh guides, with the rest of the layout in place.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VEQ_ODB_IN)
set block [ord::get_db_block]

# NETS IN THE REPORT
set report [open $::env(VEQ_DRC_IN)]
set names {}
set markers 0
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} { incr markers }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string map {"\\" ""} [string range $source 4 end]]
      if {$name ni $names} { lappend names $name }
    }
  }
}
close $report
puts "ECO: $markers markers in $::env(VEQ_DRC_IN)"

set reroute {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of the report is not in the database" }
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set reroute $name 1
}
if {$markers && ![dict size $reroute]} { error "the report has $markers markers but no signal net to route again" }

# TIMING ON EXTRACTED PARASITICS
set ::clock_tree_built 1
read_sdc $::env(VEQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(VEQ_ODB_OUT)]_eco.spef
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set repair [expr {$setup < 0 || $hold < 0}]
puts [format "ECO: setup %.1f ps, hold %.1f ps on extracted parasitics" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {$repair} {
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  set places_before {}
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }

  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 20
  detailed_placement
  check_placement -verbose

  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set reroute $name 1
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict get $places_before [$inst getName]] ne [$inst getLocation]} {
        dict set reroute $name 1
        break
      }
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $reroute] nets to route again"
global_route -end_incremental

# ROUTE AGAIN
if {[dict size $reroute]} {
  detailed_route -output_drc $::env(VEQ_DRC_OUT) -or_seed $::env(OR_SEED) -droute_end_iter $::env(VEQ_ECO_ITERATIONS) \
    -verbose 1
} else {
  close [open $::env(VEQ_DRC_OUT) w]
}
set report [open $::env(VEQ_DRC_OUT)]
set left [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ECO: [dict size $reroute] nets routed again, $left markers left"
write_db $::env(VEQ_ODB_OUT)
