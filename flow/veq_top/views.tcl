source flow/veq_top/setup.tcl

read_db $top_build/final.odb
read_spef $top_build/final.spef
set ::clock_tree_built 1

if {$::env(TOP_VIEW) eq "sdc"} {
  # CONSTRAINTS OF ONE MODE
  # The mean clock arrival that the port budgets count from is resolved to a register's clock pin here, so
  # the written SDC reads without the sign-off's helper.
  # The hand-off constraints are the sign-off ones: without VEQ_FLOW, which the flow's sessions set, so that
  # scan_en and test_mode are held by case analysis and the flow's own margins are left out.
  set mode $::env(TOP_MODE)
  unset ::env(VEQ_FLOW)
  read_sdc constraints/veq_top_$mode.sdc
  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_sdc -no_timestamp $top_build/final_$mode.sdc
} else {
  # TIMING MODEL OF ONE CORNER
  # One corner a session, since with several loaded every view takes the slow clock-to-output. The driving
  # cells are left out of a copy of the functional SDC, or the model would count them into every arc.
  set views $::env(HANDOFF)
  set source [open constraints/veq_top_func.sdc]
  set copy [open $top_build/views_$corner.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_sdc $top_build/views_$corner.sdc

  # The model keeps the tree's insertion delay in its arcs, with no source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name veq_top_$corner $views/veq_top_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/veq_top.lef

    # PIN ACCESS
    # The bloated obstruction covers the die on every layer and reaches past its edge, so the port pins on M4
    # lie inside it and a router above finds no access point. On M4 it stops 0.1 um inside the edge instead.
    set file [open $views/veq_top.lef]
    set text [read $file]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inner [format "RECT  0.1 0.1 %.3f %.3f ;" [expr {double([$die xMax]) / $dbu - 0.1}] \
      [expr {double([$die yMax]) / $dbu - 0.1}]]
    set start [string first "  OBS" $text]
    set obstruction [string range $text $start end]
    if {![regsub {(LAYER M4 ;\s+)RECT[^;]+;} $obstruction "\\1$inner" obstruction]} {
      error "no M4 obstruction in the abstract of veq_top"
    }
    set file [open $views/veq_top.lef w]
    puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$obstruction
    close $file
  }
}
