set limit 0.28                         ;# SLVT cells over all cells of both levels
set levels [list veq_bank $::env(FINAL_BANK_DB) veq_ring $::env(FINAL_RING_DB) veq_top $::env(FINAL_TOP_DB)]

# CELLS BY THRESHOLD FLAVOUR
# Filler, decap and tap cells have no signal pin and are not counted.
foreach {level file} $levels {
  if {![file readable $file]} {
    puts "FAIL $level: no database $file"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $level} {
    puts "FAIL $file holds [$block getName], not $level"
    exit 1
  }
  set all 0
  set slvt 0
  set placements {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr placements [$master getName]
      continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  dict set counts $level [list $all $slvt]
  puts [format "CELLS %s %d, SLVT %d" $level $all $slvt]
}

# WHOLE DESIGN
lassign [dict get $counts veq_top] total slvt_total
foreach level {veq_bank veq_ring} {
  if {![dict exists $placements $level]} {
    puts "FAIL the top places no $level"
    exit 1
  }
  set copies [dict get $placements $level]
  lassign [dict get $counts $level] all slvt
  incr total [expr {$copies * $all}]
  incr slvt_total [expr {$copies * $slvt}]
  puts "COPIES $level $copies"
}
set share [expr {double($slvt_total) / $total}]
puts [format "VT_SHARE SLVT %.3f (%d of %d cells, limit %.2f)" $share $slvt_total $total $limit]
if {$share > $limit} {
  puts "FAIL SLVT share above $limit"
  exit 1
}
puts "PASS SLVT share within $limit"
