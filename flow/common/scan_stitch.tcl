# SCAN CHAINS
# The scan flops are cut into VEQ_SCAN_CHAINS vertical stripes of equal count, and each stripe is stitched as a
# snake over bands of rows, starting at the end nearer its scan_in pin. SI takes the previous register's QN, so
# every chain inverts from stage to stage. The RTL ties scan_out to 0, so that tie is taken off each scan_out
# net before the last QN drives it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(VEQ_SCAN_CHAINS)
set no_end [expr {[info exists ::env(VEQ_SCAN_NO_END)] ? $::env(VEQ_SCAN_NO_END) : {*stage1*}}]
set band [expr {round(2.16 * $dbu)}]

proc veq_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops for $chains chains" }
set flops [lsort -integer -index 0 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan_in or scan_out port for chain $chain" }

  # Order the stripe as a snake over bands of rows.
  set rows {}
  foreach flop $stripe {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set bands [lsort -integer [dict keys $rows]]
  set die [$block getDieArea]
  if {[[$scan_in getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2} { set bands [lreverse $bands] }
  set order {}
  set forward 1
  foreach key $bands {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach flop $row { lappend order [lindex $flop 2] }
    set forward [expr {!$forward}]
  }

  # A chain must not end on a synchronizer's first stage.
  foreach pattern $no_end {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
  }

  # Stitch, and take the RTL's tie off scan_out.
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_chain$chain"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [veq_net_of $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
  }

  set tied [$scan_out getNet]
  $scan_out connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $chain: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Cells added since the grid was built, port buffers among them, join the supplies here.
global_connect
