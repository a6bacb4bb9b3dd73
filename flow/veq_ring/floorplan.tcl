source $::env(VEQ_ROOT)/flow/common/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BOTTOM ROW
# The bottom row's VSS rail lies on the partition edge, where pdngen removes its M1 to M2 vias (PDN-0195) and
# leaves the row's cells without VSS, so the row goes before taps and the grid are laid.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} { odb::dbRow_destroy $row }
}
set height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# RING TABLE
# The ring table sits in the south-west corner with its pins turned east to the R1 logic. The 14 um strip above
# it stays free for the wires from the west end of the north edge.
lassign [veq_master_size fakeram_256x128] ram_width ram_height
set table [veq_macros fakeram_256x128]
if {[llength $table] != 1} { error "expected 1 ring table SRAM, found [llength $table]" }
veq_place_macro [lindex $table 0] 0 0 MY

# QUEUE STATE AND WRITE BUFFER
# The register files stand on the south edge east of the ring table as back-to-back pairs, each pair showing
# its pins to both sides: the queue state pair first, then the write buffer as two pairs stacked, nearest the
# AXI side. Channels of 14 um between the columns carry the pins that face each other. The upper write buffer
# pair stands just clear of the lower one, where its M4 pins are centred on the M4 tracks.
set channel 14.0
lassign [veq_master_size fakeregfile_128x64] state_width state_height
set state [veq_macros fakeregfile_128x64]
if {[llength $state] != 2} { error "expected 2 queue state register files, found [llength $state]" }
set x [expr {round(($ram_width + $channel) / 0.054) * 0.054}]
veq_place_macro [lindex $state 0] $x 0 R0
veq_place_macro [lindex $state 1] [expr {$x + $state_width}] 0 MY

lassign [veq_master_size fakeregfile_64x64] file_width file_height
set buffer [veq_macros fakeregfile_64x64]
if {[llength $buffer] != 4} { error "expected 4 write buffer register files, found [llength $buffer]" }
set x [expr {round(($x + 2 * $state_width + $channel) / 0.054) * 0.054}]
veq_place_macro [lindex $buffer 0] $x 0 R0
veq_place_macro [lindex $buffer 1] [expr {$x + $file_width}] 0 MY
set m4 [[[ord::get_db] getTech] findLayer M4]
set offset [expr {[lindex [[$block findTrackGrid $m4] getGridPatternY 0] 0] / double($dbu)}]
set upper [veq_on_m4_tracks $file_height $file_height R0 $offset up]
veq_place_macro [lindex $buffer 2] $x $upper R0
veq_place_macro [lindex $buffer 3] [expr {$x + $file_width}] $upper MY
veq_check_m4_pins
