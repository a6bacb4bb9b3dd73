# Instances of a macro master, sorted by instance name.
proc veq_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  set insts {}
  foreach entry [lsort -index 0 $found] { lappend insts [lindex $entry 1] }
  return $insts
}

# Place a macro with its lower left corner at x y in um and fix it there.
proc veq_place_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Width and height of a master in um.
proc veq_master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
