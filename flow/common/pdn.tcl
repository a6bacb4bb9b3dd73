# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows on M1, doubled on M2 as on every ASAP7 grid, so that the straps reach them through a
# single via stack. The M5 and M6 straps at 2.7 um carry the supply over the macros, and M6 is the top level's
# way in, so the partition's supply pins are its M6 straps. At 5.4 um the bank's drop was 1.42% against its
# share of 0.5%, worst at the payload register files and the rows above the last M6 strap pair; the grid at
# 2.7 um with the macro straps below gave 0.48% on the same placement and power (an analysis of the routed
# bank with only the grid rebuilt).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source $::env(VEQ_ROOT)/flow/common/grid.tcl
foreach layer {M5 M6} {
  set strap [dict get $::veq_straps $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAM and register file supplies are M4 bars across each macro. The core's M5 straps crossed a register
# file 8.4 um wide once or twice, and its whole current came down that one via column, so each macro has M5
# straps of its own at 2.16 um, joined to the M6 straps above.
# The halo keeps the core's straps 2 um from a macro's pin edges only. Above and below a macro it cut the M5
# straps short of the first rail, which then had no via over the macro's width: 24 cells of the bank on the VSS
# rail at y = 39.96 um, under the register files, read up to 4.9 mV (0.70%, run of the 2.7 um grid's build).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 0.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
