source $::env(VEQ_ROOT)/flow/common/pins.tcl

# PINS
# Every pin is on the south edge, which faces the spine in the north row and, mirrored, in the south row. The
# dispatch bus takes the west part and the return bus the east part, and clk sits between them near the middle
# of the edge. Scan and status pins close the ends.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron])}]

set south [veq_ports scan_in scan_en test_mode rst_n dsp_valid dsp_kind dsp_tag dsp_set dsp_key dsp_data \
  clk ret_valid ret_kind ret_tag ret_kill ret_queue ret_data init_done scan_out]
veq_place_edge_pins south M5 2.0 [expr {$width - 2.0}] $south
