set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set partition $::env(PARTITION)
set corner $::env(TOP_CORNER)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set out_dir $::env(TOP_ABSTRACTS)

# VIEWS OF ONE CORNER
# One corner a session: with several loaded, every view takes the slow clock-to-output.
foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(PARTITION_DB)

# DESIGNED PINS
# The partition flow's I/O placement step spreads the pins over both long edges, away from the sides that face
# the spine. With TOP_RESTORE_PINS set, the partition's own pin script puts them back before the views are
# written, and the wires from the placed cells to the restored pins are timed as they stand.
if {$::env(TOP_RESTORE_PINS)} {
  set block [ord::get_db_block]
  set before {}
  foreach bterm [$block getBTerms] {
    dict set before [$bterm getName] [[$bterm getBBox] xMin],[[$bterm getBBox] yMin]
  }
  set ::env(VEQ_ROOT) [pwd]
  source flow/$partition/pins.tcl
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[dict get $before [$bterm getName]] ne "[[$bterm getBBox] xMin],[[$bterm getBBox] yMin]"} {
      incr moved
    }
  }
  puts "ABSTRACT $partition: $moved of [llength [$block getBTerms]] pins moved back to their designed places"
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# The driving cell would be counted into every arc of the model, so its lines are left out.
set source [open $::env(PARTITION_SDC)]
set filtered [open $out_dir/${partition}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $source
close $filtered
# A database with its clock tree is timed with propagated clocks, so that the views carry the partition's own
# insertion delay to its registers and SRAMs.
set ::clock_tree_built [expr {[info exists ::env(PARTITION_TREE)] && $::env(PARTITION_TREE)}]
read_sdc $out_dir/${partition}_$corner.sdc

# A routed partition is timed on its extracted parasitics, a placed one on the placement estimate.
source $platform/setRC.tcl
if {[info exists ::env(PARTITION_SPEF)] && $::env(PARTITION_SPEF) ne ""} {
  read_spef $::env(PARTITION_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner $out_dir/${partition}_$corner.lib
if {$corner eq "ss"} {
  # MEAN INSERTION DELAY
  # The top's trunk taps each partition so that the partitions' register and SRAM clock pins meet on average,
  # so the mean late arrival from the clk pin is written beside the views.
  set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
  if {![llength $arrivals]} { error "no register clock pin found in $partition" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $out_dir/${partition}_insertion.txt w]
  puts $file [format "%.1f" $mean]
  close $file
  puts [format "ABSTRACT %s: mean insertion %.1f ps over %d clock pins, %.1f to %.1f" $partition $mean \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

  write_abstract_lef -bloat_occupied_layers $out_dir/$partition.lef

  # PIN ACCESS
  # The bloated obstruction hides the pins from the top's router (DRT-0073), so it is opened around each pin
  # only, and every partition wire and cell shape stays under it. A signal pin's opening runs out across the
  # edge, and a supply pin's is its M6 strap, which the top reaches from M7. The supply pins on M1, M2 and M5
  # are rail and strap ends and stay covered.
  # The kit's LEF sets USEMINSPACING OBS OFF, so the router keeps the wide-metal spacing (0.072 um on M4 to M6)
  # from an obstruction. Openings of the minimum spacing left it no access point, so they are that much wider
  # than the pin on each side.
  set file [open $out_dir/$partition.lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]
  set obstruction [string range $text $start end]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bounds {}
  foreach {- layer rect} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+([^;]+);} $obstruction] {
    dict set bounds $layer [lmap value $rect {expr {round($value * $dbu)}}]
  }

  set openings {}
  set opening_nets {}
  set opening_pins {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {$supply && $name ne "M6"} {
          continue
        }
        if {![dict exists $bounds $name]} {
          error "no $name obstruction in the abstract of $partition"
        }
        lassign [dict get $bounds $name] left bottom right top
        set space [$layer getSpacing [expr {min([$die dx], [$die dy])}] [expr {max([$box getDX], [$box getDY])}]]
        set x0 [expr {[$box xMin] - $space}]
        set y0 [expr {[$box yMin] - $space}]
        set x1 [expr {[$box xMax] + $space}]
        set y1 [expr {[$box yMax] + $space}]
        if {!$supply} {
          set gaps [list [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
            [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
          switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
            west  { set x0 $left; set x1 [$box xMax] }
            east  { set x0 [$box xMin]; set x1 $right }
            south { set y0 $bottom; set y1 [$box yMax] }
            north { set y0 [$box yMin]; set y1 $top }
          }
        }
        dict lappend openings $name [list $x0 $y0 $x1 $y1]
        dict lappend opening_nets $name [[$bterm getNet] getName]
        dict lappend opening_pins $name [$bterm getName]
      }
    }
  }

  # Rectangles that cover a box except the openings, band by band along y, with equal free spans of
  # neighbouring bands joined
  proc cover_rects {box openings} {
    lassign $box left bottom right top
    set edges [list $bottom $top]
    foreach opening $openings {
      foreach y [lmap index {1 3} {lindex $opening $index}] {
        if {$y > $bottom && $y < $top} {
          lappend edges $y
        }
      }
    }
    set edges [lsort -integer -unique $edges]
    set openings [lsort -integer -index 0 $openings]
    set rects {}
    set running {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set free {}
      set x $left
      foreach opening $openings {
        lassign $opening x0 y0 x1 y1
        if {$y0 >= $high || $y1 <= $low || $x1 <= $x} {
          continue
        }
        if {$x0 > $x} {
          lappend free [list $x [expr {min($x0, $right)}]]
        }
        set x $x1
        if {$x >= $right} {
          break
        }
      }
      if {$x < $right} {
        lappend free [list $x $right]
      }
      dict for {span from} $running {
        if {$span ni $free} {
          lappend rects [list [lindex $span 0] $from [lindex $span 1] $low]
          dict unset running $span
        }
      }
      foreach span $free {
        if {![dict exists $running $span]} {
          dict set running $span $low
        }
      }
    }
    dict for {span from} $running {
      lappend rects [list [lindex $span 0] $from [lindex $span 1] $top]
    }
    return $rects
  }

  # Bands are tried across both axes, and the cover with fewer rectangles is written.
  dict for {name layer_openings} $openings {
    set box [dict get $bounds $name]
    set rects [cover_rects $box $layer_openings]
    set turned [cover_rects [lmap index {1 0 3 2} {lindex $box $index}] \
      [lmap opening $layer_openings {lmap index {1 0 3 2} {lindex $opening $index}}]]
    if {[llength $turned] < [llength $rects]} {
      set rects [lmap rect $turned {lmap index {1 0 3 2} {lindex $rect $index}}]
    }
    set lines [lmap rect $rects {format "     RECT  %.3f %.3f %.3f %.3f ;" \
      {*}[lmap value $rect {expr {double($value) / $dbu}}]}]
    regsub [format {(LAYER %s ;\n)\s+RECT[^;]+;} $name] $obstruction "\\1[join $lines \n]" obstruction
    puts "ABSTRACT $partition: $name obstruction in [llength $rects] rectangles around\
      [llength $layer_openings] pin openings"
  }
  # PARTITION SHAPES IN THE OPENINGS
  # An opening is a wide spacing wider than its pin, and the partition's router uses the tracks beside a pin, so
  # some partition shapes lie in the openings, where the top's router would not see them. A shape of the pin's
  # own net on the pin's own track is added to the pin. Of every other one, the part in the opening becomes an
  # obstruction with the shape's real width as its DESIGNRULEWIDTH, so that the router keeps from it the spacing
  # that the partition's own router kept, and not the wide-metal spacing of the large obstruction
  # (runs/abstract_shapes.rst). An own-net shape on the next track is an obstruction too, since a pin whose
  # shapes span two tracks cannot be aligned with the top's track grid (MPL-0005).
  if {[$die xMin] != 0 || [$die yMin] != 0} { error "the abstract writer takes the die of $partition at the origin" }
  set hide_bin [expr {2 * $dbu}]
  set hide_index {}
  dict for {name layer_openings} $openings {
    foreach opening $layer_openings net [dict get $opening_nets $name] pin [dict get $opening_pins $name] {
      lassign $opening x0 y0 x1 y1
      for {set bx [expr {$x0 / $hide_bin}]} {$bx <= ($x1 - 1) / $hide_bin} {incr bx} {
        for {set by [expr {$y0 / $hide_bin}]} {$by <= ($y1 - 1) / $hide_bin} {incr by} {
          dict lappend hide_index $name,$bx,$by [list $opening $net $pin]
        }
      }
    }
  }
  set pin_boxes {}
  set pin_tracks {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          dict lappend pin_tracks [$bterm getName] [list [$layer getName] y [$box yMin] [$box yMax]]
        } else {
          dict lappend pin_tracks [$bterm getName] [list [$layer getName] x [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set hidden_obstructions {}
  set hidden_pin_rects {}
  proc hide_shape {net layer x0 y0 x1 y1} {
    global hide_index hide_bin pin_boxes pin_tracks hidden_obstructions hidden_pin_rects
    if {![dict exists $pin_boxes $layer]} { return }
    set seen {}
    for {set bx [expr {$x0 / $hide_bin}]} {$bx <= ($x1 - 1) / $hide_bin} {incr bx} {
      for {set by [expr {$y0 / $hide_bin}]} {$by <= ($y1 - 1) / $hide_bin} {incr by} {
        if {![dict exists $hide_index $layer,$bx,$by]} { continue }
        foreach entry [dict get $hide_index $layer,$bx,$by] {
          if {$entry in $seen} { continue }
          lappend seen $entry
          lassign $entry opening owner pin
          lassign $opening ox0 oy0 ox1 oy1
          if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} { continue }
          set part [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
          lassign $part px0 py0 px1 py1
          set inside 0
          foreach box [dict get $pin_boxes $layer] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $px0 && $by0 <= $py0 && $bx1 >= $px1 && $by1 >= $py1} { set inside 1; break }
          }
          if {$inside} { continue }
          set on_track 0
          if {$net eq $owner && [dict exists $pin_tracks $pin]} {
            foreach track [dict get $pin_tracks $pin] {
              lassign $track track_layer axis low high
              set span [expr {$axis eq "y" ? [list $py0 $py1] : [list $px0 $px1]}]
              if {$track_layer eq $layer && [lindex $span 0] >= $low && [lindex $span 1] <= $high} { set on_track 1 }
            }
          }
          if {$on_track} {
            dict lappend hidden_pin_rects $pin [list $layer {*}$part]
          } else {
            dict lappend hidden_obstructions $layer [list [expr {min($x1 - $x0, $y1 - $y0)}] {*}$part]
          }
        }
      }
    }
  }
  set hide_layers [dict keys $openings]
  # Signal wires and their vias
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set net_name [$net getName]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set bounds [$via getBBox]
          set dx [expr {[$shape xMin] - [$bounds xMin]}]
          set dy [expr {[$shape yMin] - [$bounds yMin]}]
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $hide_layers} {
              hide_shape $net_name $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
            }
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $hide_layers} {
            hide_shape $net_name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
  }
  # Supply wires and their vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] vx vy
          foreach cut [$via getBoxes] {
            set layer [[$cut getTechLayer] getName]
            if {$layer in $hide_layers} {
              hide_shape [$net getName] $layer [expr {[$cut xMin] + $vx}] [expr {[$cut yMin] + $vy}] \
                [expr {[$cut xMax] + $vx}] [expr {[$cut yMax] + $vy}]
            }
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in $hide_layers} {
            hide_shape [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
  }
  # A master's shape placed by the instance's orientation about its origin
  proc orient_point {orient x y} {
    switch $orient {
      R0 { return [list $x $y] }
      R90 { return [list [expr {-$y}] $x] }
      R180 { return [list [expr {-$x}] [expr {-$y}]] }
      R270 { return [list $y [expr {-$x}]] }
      MY { return [list [expr {-$x}] $y] }
      MX { return [list $x [expr {-$y}]] }
      MXR90 { return [list $y $x] }
      MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "unknown orientation $orient"
  }
  proc place_rect {orient origin x0 y0 x1 y1} {
    lassign [orient_point $orient $x0 $y0] ax ay
    lassign [orient_point $orient $x1 $y1] bx by
    lassign $origin ox oy
    return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] \
      [expr {max($ay, $by) + $oy}]]
  }
  # Cell and macro shapes, for instances that reach into an opening: pin shapes carry the pin's net, obstructions
  # none.
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    set near 0
    foreach layer $hide_layers {
      for {set bx [expr {[$ibox xMin] / $hide_bin}]} {!$near && $bx <= ([$ibox xMax] - 1) / $hide_bin} {incr bx} {
        for {set by [expr {[$ibox yMin] / $hide_bin}]} {$by <= ([$ibox yMax] - 1) / $hide_bin} {incr by} {
          if {[dict exists $hide_index $layer,$bx,$by]} { set near 1; break }
        }
      }
    }
    if {!$near} { continue }
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    set owners {}
    foreach box [[$inst getMaster] getObstructions] { lappend owners [list "" $box] }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] { lappend owners [list $net_name $box] }
      }
    }
    foreach owner $owners {
      lassign $owner net_name box
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $hide_layers} { continue }
      hide_shape $net_name [$layer getName] {*}[place_rect $orient $origin [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax]]
    }
  }

  # The obstructions go at the head of the OBS section, a LAYER statement for each width, and the pins' own
  # shapes into their ports.
  set lines {}
  dict for {name rects} $hidden_obstructions {
    set widths {}
    foreach rect [lsort -unique $rects] {
      dict lappend widths [lindex $rect 0] [lrange $rect 1 end]
    }
    dict for {width parts} $widths {
      lappend lines [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $name [expr {double($width) / $dbu}]]
      foreach part $parts {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $part {expr {double($value) / $dbu}}]]
      }
    }
    puts "ABSTRACT $partition: $name [llength [lsort -unique $rects]] partition shapes in the pin\
      openings written as obstructions of their own width"
  }
  if {[llength $lines]} {
    set obstruction [string replace $obstruction 0 [string length "  OBS\n"]-1 "  OBS\n[join $lines \n]\n"]
  }
  set text [string range $text 0 [expr {$start - 1}]]
  dict for {pin rects} $hidden_pin_rects {
    set head [string first "  PIN $pin\n" $text]
    set end [string first "  END $pin\n" $text $head]
    if {$head < 0 || $end < 0} { error "no pin $pin in the abstract of $partition" }
    set port "    PORT\n"
    foreach rect [lsort -unique $rects] {
      lassign $rect layer x0 y0 x1 y1
      append port [format "      LAYER %s ;\n        RECT  %.3f %.3f %.3f %.3f ;\n" $layer \
        {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]]
    }
    append port "    END\n"
    set text [string range $text 0 $end-1]$port[string range $text $end end]
  }
  puts "ABSTRACT $partition: [dict size $hidden_pin_rects] pins given their own net's shapes in their openings"
  set text $text$obstruction
  set file [open $out_dir/$partition.lef w]
  puts -nonewline $file $text
  close $file
}
