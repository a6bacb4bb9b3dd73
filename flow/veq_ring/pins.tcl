source $::env(VEQ_ROOT)/flow/common/pins.tcl

# PINS
# The north edge faces the spine. Credits, responses and init_done run west along the spine to the top's west
# strip, so they take the west end, and the return bus from the return station above takes the rest. clk sits
# between the two, about a fifth of the way along the edge, above the ring table and queue state macros whose
# clock pins the tree reaches first. The east edge carries the AXI master and the sync completions to the top's east ports, the
# write response and sync port to the south and the write data and address to the north.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

set north [veq_ports scan_in scan_en test_mode rst_n init_done crd_valid crd_sync_done rrsp_valid rrsp_data \
  clk ret_valid ret_kind ret_tag ret_kill ret_queue ret_data scan_out]
veq_place_edge_pins north M5 2.0 [expr {$width - 2.0}] $north

set east [veq_ports axi_bvalid axi_bready axi_bid axi_bresp sync_valid sync_ready sync_data \
  axi_wvalid axi_wready axi_wlast axi_wstrb axi_wdata \
  axi_awvalid axi_awready axi_awid axi_awaddr axi_awsize]
veq_place_edge_pins east M4 2.0 [expr {$height - 2.0}] $east
