source flow/veq_top/setup.tcl

read_db $top_build/eco.odb

# FILL
# The route ECO takes the fill out for its repair, so every row is filled again here.
set fill {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement
global_connect

# FINAL DATABASE
# Database and DEF are written ahead of the extraction, which drops the router's patches. The DEF, which the
# GDS is streamed from, leaves out the sensor keep-out's blockages, since KLayout would put the placement
# blockage on a spare layer number of its own choosing.
write_db $top_build/final.odb
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $top_build/final.def

# NETLIST
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $top_build/final.v

# PARASITICS
# The platform has one set of extraction rules, so one SPEF serves the slow, typical and fast corners.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/final.spef
