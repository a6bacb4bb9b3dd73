# The partition constraints find their outside reference with the sign-off's helper (at_mean_arrival). Read on
# the routed database, that reference resolves to one register's clock pin, so the written copy reads in any
# OpenSTA session without the helper.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VEQ_ODB)

# PARASITICS BEFORE CONSTRAINTS
# The reference register is chosen by its clock arrival, which needs the extracted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VEQ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VEQ_SDC)
report_worst_slack -max -digits 1
write_sdc -no_timestamp $::env(VEQ_SDC_OUT)
