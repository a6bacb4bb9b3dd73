source $::env(VEQ_ROOT)/flow/common/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# WAY SRAMS
# The two ways sit in the north-west and north-east corners with their pins turned inwards, so that the tag
# compare between them is short and the pins are reached from the logic between the ways. Under each the
# strip of rows down to the south edge is the 14 um that taps need.
lassign [veq_master_size fakeram_256x128] ram_width ram_height
set ways [veq_macros fakeram_256x128]
if {[llength $ways] != 2} { error "expected 2 way SRAMs, found [llength $ways]" }
veq_place_macro [lindex $ways 0] 0 [expr {$height - $ram_height}] MY
veq_place_macro [lindex $ways 1] [expr {$width - $ram_width}] [expr {$height - $ram_height}] R0

# PAYLOAD REGISTER FILES
# The four payload register files form a block of two back-to-back pairs, one above the other, on the north
# edge midway between the ways. Each pair shows its pins to both sides, so the payload write and read logic
# sits on either side of the block, next to the way pins.
lassign [veq_master_size fakeregfile_64x64] file_width file_height
set payload [veq_macros fakeregfile_64x64]
if {[llength $payload] != 4} { error "expected 4 payload register files, found [llength $payload]" }
set x [expr {round(($width / 2 - $file_width) / 0.054) * 0.054}]
set top [expr {$height - $file_height}]
set below [expr {$height - 2 * $file_height}]
veq_place_macro [lindex $payload 0] $x $top R0
veq_place_macro [lindex $payload 1] [expr {$x + $file_width}] $top MY
veq_place_macro [lindex $payload 2] $x $below R0
veq_place_macro [lindex $payload 3] [expr {$x + $file_width}] $below MY
