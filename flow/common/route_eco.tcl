# ROUTE ECO
# The router can leave a few markers that its stubborn-tile passes keep failing on, most beside the via stacks
# under the supply straps. Every signal net named in the router's last report loses its wires and is routed
# again from fresh guides, with the rest of the layout in place.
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

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of the report is not in the database" }
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
if {$markers && ![llength $nets]} { error "the report has $markers markers but no signal net to route again" }

# ROUTE AGAIN
if {[llength $nets]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach net $nets {
    puts "ECO: route again [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(VEQ_DRC_OUT) -or_seed $::env(OR_SEED) -droute_end_iter $::env(VEQ_ECO_ITERATIONS) \
    -verbose 1
} else {
  close [open $::env(VEQ_DRC_OUT) w]
}

# RESULT
set report [open $::env(VEQ_DRC_OUT)]
set left [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ECO: [llength $nets] nets routed again, $left markers left"
write_db $::env(VEQ_ODB_OUT)
