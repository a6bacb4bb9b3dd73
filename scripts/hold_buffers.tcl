# HOLD BUFFER CLASSES
# Follows each chain of hold buffers to the pins that it feeds and counts the buffers by the kind of endpoint:
# SRAM or register file input, scan input, clock gate enable, other register input or output port.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set counts [dict create]
set total 0
proc veq_endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro_input }
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* $name] && $pin eq "SI"} { return scan_input }
  if {[string match SDF* $name] && $pin eq "SE"} { return scan_enable }
  if {[string match ICG* $name]} { return clock_gate }
  if {[string match SDF* $name] || [string match DFF* $name] || [string match DHL* $name]} { return register_input }
  return logic
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set seen {}
  set pending [list [[$inst getFirstOutput] getNet]]
  set classes {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] { lappend classes output_port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
      } else {
        lappend classes [veq_endpoint_class $iterm]
      }
    }
  }
  set class [lindex [lsort -unique $classes] 0]
  if {[llength [lsort -unique $classes]] > 1} { set class mixed }
  dict incr counts $class
}
puts "HOLD_BUFFERS $total"
dict for {class count} $counts { puts "CLASS $class $count" }
if {$total == 0 && ![info exists ::env(HOLD_ALLOW_NONE)]} { error "no hold buffer found in $::env(HOLD_DB)" }
