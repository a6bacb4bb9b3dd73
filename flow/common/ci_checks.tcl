# Checks of a placed partition that fail a landing, in one session for each mode's SDC. Every failure prints a
# line that starts with CHECK FAIL, which the calling script counts.
set failures 0
proc fail {text} {
  global failures
  puts "CHECK FAIL: $text"
  incr failures
}

# SESSION
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(VEQ_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# EMPTY COLLECTIONS
# A constraint command whose object list is empty matches nothing, although OpenSTA takes it without a word.
foreach command {set_input_delay set_output_delay set_load set_driving_cell set_case_analysis set_false_path
  set_max_delay set_min_delay set_multicycle_path set_disable_timing set_input_transition} {
  rename $command veq_checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {[llength $args] && [lindex $args end] eq ""} { fail "COMMAND on an empty collection: $args" }
    veq_checked_COMMAND {*}$args
  }]
}

puts "CONSTRAINTS BEGIN $::env(VEQ_SDC)"
read_sdc $::env(VEQ_SDC)
puts "CONSTRAINTS END"
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
puts "CHECK SETUP BEGIN"
check_setup -verbose
puts "CHECK SETUP END"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# SUPPLIES
global_connect
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    } elseif {[$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $expected"
    }
  }
}
puts "Supply pins checked: $pins"
puts "CHECKS DONE with $failures failures"
