set levels [list veq_bank $::env(FINAL_BANK_DB) veq_ring $::env(FINAL_RING_DB) veq_top $::env(FINAL_TOP_DB)]
set failed 0

foreach {level file} $levels {
  if {![file readable $file]} {
    puts "FAIL $level: no database $file"
    set failed 1
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    puts "FAIL $level: $file has no core area"
    set failed 1
    continue
  }

  # AREA BY KIND
  # Filler, decap and tap cells have no signal pin and are left out, so the figure is comparable with the
  # placed one.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {[llength $unplaced]} {
    puts "FAIL $level: [llength $unplaced] instances not placed in $file ([join [lrange $unplaced 0 4] {, }])"
    set failed 1
    continue
  }

  # FIGURES
  puts [format "UTILIZATION %s %.3f" $level [expr {($cell_area + $macro_area) / $core_area}]]
  puts [format "AREA %s cells %d of %.1f um2, macros %d of %.1f um2, core %.1f um2, cells over the core outside macros %.3f" \
    $level $cells $cell_area $macros $macro_area $core_area [expr {$cell_area / ($core_area - $macro_area)}]]
}
exit $failed
