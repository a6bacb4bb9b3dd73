source $::env(VEQ_ROOT)/flow/common/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BOTTOM ROW
# The bottom row's VSS rail lies on the partition edge, where pdngen removes its M1 to M2 vias (PDN-0195) and
# leaves the row's cells without VSS, so the row goes before taps and the grid are laid.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} { odb::dbRow_destroy $row }
}
set width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# M4 TRACKS
# Every macro pin is on M4, and a pin off a track centre gets only via access, on which the detailed router
# fails. No offset of the platform's 48 nm M4 grid meets the pins of both the ways and the payload files when
# both are flush with the north edge, unless the ways are turned upside down (MX and R180). The M4 tracks are
# therefore laid out afresh from the ways' pins, and the payload files are placed on them.
lassign [veq_master_size fakeram_256x128] ram_width ram_height
set way_y [expr {$height - $ram_height}]
set offset [expr {fmod($way_y + $ram_height - 0.012, 0.048)}]
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternX 0] x_origin x_count x_pitch
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_pitch / double($dbu)}] \
  -y_offset $offset -y_pitch 0.048

# WAY SRAMS
# The two ways sit in the north-west and north-east corners with their pins turned inwards, so that the tag
# compare between them is short and the pins are reached from the logic between the ways. Under each the
# strip of rows down to the south edge is the 14 um that taps need.
set ways [veq_macros fakeram_256x128]
if {[llength $ways] != 2} { error "expected 2 way SRAMs, found [llength $ways]" }
veq_place_macro [lindex $ways 0] 0 $way_y R180
veq_place_macro [lindex $ways 1] [expr {$width - $ram_width}] $way_y MX

# PAYLOAD REGISTER FILES
# The four payload register files form a block of two back-to-back pairs, one above the other, on the north
# edge midway between the ways. Each pair shows its pins to both sides, so the payload write and read logic
# sits on either side of the block, next to the way pins. Each pair sits as high as the M4 tracks allow.
lassign [veq_master_size fakeregfile_64x64] file_width file_height
set payload [veq_macros fakeregfile_64x64]
if {[llength $payload] != 4} { error "expected 4 payload register files, found [llength $payload]" }
set x [expr {round(($width / 2 - $file_width) / 0.054) * 0.054}]
set top [veq_on_m4_tracks [expr {$height - $file_height}] $file_height R0 $offset]
set below [veq_on_m4_tracks [expr {$top - $file_height}] $file_height R0 $offset]
veq_place_macro [lindex $payload 0] $x $top R0
veq_place_macro [lindex $payload 1] [expr {$x + $file_width}] $top MY
veq_place_macro [lindex $payload 2] $x $below R0
veq_place_macro [lindex $payload 3] [expr {$x + $file_width}] $below MY
veq_check_m4_pins
