# One corner a session (slow, typical, fast): with several loaded, every view would take the slow corner's
# clock-to-output. The typical view serves power analysis at the top.
set corner $::env(VEQ_CORNER)
set design $::env(VEQ_DESIGN)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VEQ_ODB)

# PARASITICS
# They come before the constraints, whose port budgets measure the clock arrival at the registers.
set routed [expr {$::env(VEQ_PARASITICS) ne "placement"}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef [file join [file dirname $::env(VEQ_ODB)] $::env(VEQ_PARASITICS)]
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the driving cell into every arc, so its lines are left out of a copy.
set ::clock_tree_built $routed
set source [open $::env(VEQ_SDC)]
set copy_name $::env(VEQ_OUT)/${design}_views_$corner.sdc
set copy [open $copy_name w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
read_sdc $copy_name

# VIEWS
# The model keeps the tree's insertion delay in its arcs, with no source latency.
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -digits 1
write_timing_model -library_name ${design}_$corner $::env(VEQ_OUT)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VEQ_OUT)/$design.lef
}
