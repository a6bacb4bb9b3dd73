export DESIGN_NAME     = veq_ring
export DESIGN_NICKNAME = veq_ring
export PLATFORM        = asap7

# SOURCES
VEQ_RTL ?= $(VEQ_ROOT)/rtl/veq_pkg.sv $(sort $(wildcard $(VEQ_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(VEQ_ROOT)/rtl/ring/*.sv))
export VERILOG_FILES      = $(VEQ_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(VEQ_ROOT)/constraints/veq_ring_func.sdc

# MACROS
VEQ_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(VEQ_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(VEQ_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# SYNTHESIS
# The stock adder map and ABC inside synth gave slower logic on ASAP7 than the speed script alone.
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export VEQ_CORE_HEIGHT     = 98.01
export VEQ_UTILIZATION     = 0.54
# Fixed at RTL freeze from the utilization above, which the floorplan log still reports.
export VEQ_CORE_WIDTH      = 153.360
export PRE_FLOORPLAN_TCL   = $(VEQ_ROOT)/flow/common/outline.tcl
export FOOTPRINT_TCL       = $(VEQ_ROOT)/flow/veq_ring/pins.tcl
export POST_FLOORPLAN_TCL  = $(VEQ_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VEQ_ROOT)/flow/veq_ring/floorplan.tcl
# The macro placer only has to find every macro fixed, and its default halo of 10 um does not fit the height.
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(VEQ_ROOT)/flow/common/pdn.tcl
export POST_PDN_TCL        = $(VEQ_ROOT)/flow/common/strap_check.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# PLACEMENT
export PLACE_DENSITY         = 0.62
export VEQ_SCAN_CHAINS       = 4
export POST_GLOBAL_PLACE_TCL = $(VEQ_ROOT)/flow/common/scan_stitch.tcl

# CLOCK
# The tree is built from strong LVT buffers to hold the insertion delay near 250 ps, and timing is repaired
# in the tree step's own hook, once the port budgets count from the tree.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(VEQ_ROOT)/flow/common/clock_prepare.tcl
export POST_CTS_TCL           = $(VEQ_ROOT)/flow/common/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export VEQ_SDC_FILE           = $(VEQ_ROOT)/constraints/veq_ring_func.sdc
export SETUP_SLACK_MARGIN     = 10
# The top reads hold inside a partition 4 to 6 ps worse than the partition alone does.
export HOLD_SLACK_MARGIN      = 8
# The two clock gates of the write data skid, whose enables come from axi_wready, take their clock later
# (flow/common/clock.tcl, LATE CLOCK GATES). With the second one alone, the first one's enable read -40.9 ps after
# the tree step's repair, through the buffered take signal. On the sign-off run of the build of commit db2331f
# the first gate's 281 registers had 31 ps of setup and 39 ps of hold to spare, and a later clock only adds to
# their setup.
export VEQ_LATE_GATES         = u_wdata.u_first_gate.u_icg u_wdata.u_second_gate.u_icg
export VEQ_LATE_GATE_PS       = 30

# ROUTE
export FASTROUTE_TCL        = $(VEQ_ROOT)/flow/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VEQ_ROOT)/flow/common/clock_route.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ECO
# Nets that the round's router stopped on with DRT-1231 (a pin without an access point) in an earlier run are
# named here to be routed again with the changed ones; a new placement starts with none.
export VEQ_ECO_NETS =
# The ring writer's round of the 2.7 um grid's build repaired setup to +10.1 ps on its estimates and read
# -12.1 ps once the changed nets were routed and extracted, so the round aims 30 ps above zero.
export VEQ_ECO_SETUP_MARGIN = 30
# The second round times every net extracted, so it aims only a little above zero; a larger aim would resize
# paths that the first round left between zero and 30 ps and route many of them again.
export VEQ_ECO_FINAL_SETUP_MARGIN = 5

# FINISH
# The register files have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# REPORTS
export SKIP_REPORT_METRICS = 1
