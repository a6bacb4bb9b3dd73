# LAYER CAPACITY
# The floorplan stage reads FASTROUTE_TCL, but the global route stage works from what it set when the floorplan
# was made, so the design's layer settings are read again here.
source $::env(FASTROUTE_TCL)

# CLOCK ROUTING RULE
# The upper levels of each tree, every clock net that drives buffers or clock gates, take double spacing on M4
# to M6. The leaf nets keep the default rule: with the rule on every clock net, global routing of the bank took
# its leaf nets around the crowded stash and stretched the register clock arrivals from 337-373 ps on the tree
# step's estimate to 379-760 ps, where the upper levels alone gave 357-429 ps, as no rule did.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule veq_clock]
if {$rule eq "NULL"} {
  create_ndr -name veq_clock -spacing {M4 0.048 M5 0.048 M6 0.064}
  set rule [$block findNonDefaultRule veq_clock]
}
set upper 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr leaves
  } else {
    $net setNonDefaultRule $rule
    incr upper
  }
}
puts "Clock routing rule on $upper upper nets, default rule on $leaves leaf nets"
