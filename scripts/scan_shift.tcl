read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
# Fill, decap and tap cells have no function, so they are left out of the simulation.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_OUT)/netlist.v

# MACRO PORTS
# One line for each pin of a block master: cell, pin, direction. The simulation replaces each macro by an
# empty module, since its contents are not on any chain of this level.
set out [open $::env(SCAN_OUT)/macros.txt w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $seen [$master getName]]} continue
  dict set seen [$master getName] 1
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    puts $out "[$master getName] [$mterm getName] [$mterm getIoType]"
  }
}
close $out
puts "SCAN netlist of [$block getName]: [llength [$block getInsts]] instances, [dict size $seen] macro masters"
