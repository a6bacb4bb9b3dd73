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

# The nearest y in um below the given one (or above it, with direction up) at which a macro of the given
# height and orientation has its M4 pins centred on M4 tracks that start at the given offset in um. Every pin
# of the platform's macros lies 12 nm above a multiple of the 48 nm track pitch, from the macro's lower edge.
proc veq_on_m4_tracks {y height orientation offset {direction down}} {
  set pitch 48
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [expr {$orientation in {MX R180} ? round($height * $dbu) - 12 : 12}]
  set residue [expr {(round($offset * $dbu) - $pin) % $pitch}]
  set low [expr {round($y * $dbu)}]
  if {$direction eq "up"} {
    set low [expr {$low + (($residue - $low) % $pitch)}]
  } else {
    set low [expr {$low - (($low - $residue) % $pitch)}]
  }
  return [expr {$low / double($dbu)}]
}

# Fail unless every M4 pin of every macro is centred on an M4 track. A pin off the track centre gets only via
# access points, and the detailed router then cannot reach it (DRT-0255).
proc veq_check_m4_pins {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        if {[$shape_layer getName] ne "M4"} continue
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $origin) % $pitch} {
          error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks at y [expr {$center / 1000.0}] um"
        }
      }
    }
  }
}
