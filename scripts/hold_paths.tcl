# Hold paths of the flat design, worst endpoint first, for scripts/hold_classes.py. Reads the same inputs as
# flat_timing.tcl (FLAT_MODE, FLAT_CORNER and the levels' folders) and writes HOLD_PATHS paths to HOLD_REPORT.
source scripts/flat_design.tcl
report_checks -path_delay min -group_path_count $::env(HOLD_PATHS) -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $::env(HOLD_REPORT)
puts "HOLD $mode $corner paths written to $::env(HOLD_REPORT)"
