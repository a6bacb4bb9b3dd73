# SCAN CHAINS IN CLOCK LEAF ORDER
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaves, and each such link needs hold buffers. Here each chain keeps its registers, but they are
# stitched again leaf by leaf: the leaves in a snake over bands of rows, the registers of a leaf nearest first.
# Only the links between leaves then see the skew of the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(VEQ_SCAN_CHAINS)
set no_end [expr {[info exists ::env(VEQ_SCAN_NO_END)] ? $::env(VEQ_SCAN_NO_END) : {*stage1*}}]
set band [expr {round(10.8 * $dbu)}]

proc veq_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set changed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # TRACE THE CHAIN
  # Backwards from scan_out, where every step has one driver: through buffers to a QN, and from that
  # register's SI on.
  set flops {}
  set tail $scan_out
  set tail_free 1
  set net [$scan_out getNet]
  while {[lsearch -exact [$net getBTerms] $scan_in] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan chain $chain has no driver on net [$net getName]" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      # The tail moves back through a buffer only while the buffer feeds the chain alone. Repair can put one
      # buffer on the last register's output for the chain and for that register's logic loads, and moving
      # its input would take the logic loads to another register.
      set sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
      }
      if {$sinks != 1} { set tail_free 0 }
      if {![llength $flops] && $tail_free} { set tail [$inst findITerm A] }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chain $chain passes [$inst getName]"
    }
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]

  # ORDER BY LEAF
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  lassign [veq_center [lindex $flops 0]] start_x start_y
  set rows {}
  dict for {leaf members} $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [veq_center [lindex $members 0]] x y
    } else {
      lassign [veq_center [$driver getInst]] x y
    }
    dict lappend rows [expr {$y / $band}] [list $x $leaf]
  }
  set bands [lsort -integer [dict keys $rows]]
  if {abs($start_y - [lindex $bands end] * $band) < abs($start_y - [lindex $bands 0] * $band)} {
    set bands [lreverse $bands]
  }
  set order {}
  set forward 1
  set x $start_x
  set y $start_y
  foreach key $bands {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach entry $row {
      set members [dict get $leaves [lindex $entry 1]]
      while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $members {
          lassign [veq_center $inst] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
          incr index
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $inst
        lassign [veq_center $inst] x y
      }
    }
    set forward [expr {!$forward}]
  }
  foreach pattern $no_end {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
  }

  # STITCH AGAIN
  set links 0
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr changed
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $previous} {
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    # A port's net that keeps logic loads after the port leaves it still has the port's name, and a netlist
    # written from the database would join it to the port again.
    if {$tail eq $scan_out && [$old getName] eq [$scan_out getName] && ![llength [$old getBTerms]]} {
      $old rename scan_tail_$chain
      puts "Scan chain $chain: net [$scan_out getName] keeps its logic loads as scan_tail_$chain"
    }
  }
  # A port that would sit on the last register's output, beside that register's logic loads, gets a buffer of
  # its own, as every switching port has one.
  if {$tail eq $scan_out && [$scan_out getNet] eq $previous} {
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    $tail disconnect
    if {[$previous getName] eq [$scan_out getName]} { $previous rename scan_tail_$chain }
    set name [$scan_out getName]
    if {[$block findNet $name] ne "NULL"} { set name scan_port_$chain }
    set port_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $tail connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    global_connect
    puts "Scan chain $chain: [$scan_out getName] buffered by [$buffer getName]"
  }
  set leaf_links 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} { incr leaf_links }
  }
  puts "Scan chain $chain: [llength $order] registers on [dict size $leaves] leaves, $leaf_links links between leaves"
}

# UNUSED BUFFERS
# Buffers that repair put on the old links now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$output getBTerms]]} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
puts "Scan inputs moved: $changed, unused buffers removed: $removed"
