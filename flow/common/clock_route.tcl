# LAYER CAPACITY
# The floorplan stage reads FASTROUTE_TCL, but the global route stage works from what it set when the floorplan
# was made, so the design's layer settings are read again here.
source $::env(FASTROUTE_TCL)

# CLOCK ROUTING RULE
# No clock net takes a non-default rule. With double spacing on M4 to M6 on every clock net, global routing of
# the bank took its leaf nets around the crowded stash (register clock arrivals 379 to 760 ps against 337 to 373
# on the tree step's estimate), and once the grid's M5 and M6 straps were every 2.7 um, the rule on the upper
# nets alone did the same to them: the bank's s2_clk branch net took 283 um of guides with the rule against 148
# um without it, the clk root net 139 against 97 um, and after repair a global-route arrival of 448 ps at an s2
# register left -195 ps of hold that repair could not mend. A rule that an earlier route left on a net is
# taken off.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock routing rule taken off $cleared nets"
