# TOP LEVEL: synthesis, floorplan, placement, clock tree and routing of veq_top on the partitions' abstracts

TOP_BUILD ?= build/flow/veq_top
TOP_ABSTRACTS ?= $(TOP_BUILD)/abstracts
TOP_THREADS ?= 4
# TOP_ON = placed builds the top on the placed partitions (CI), routed on their final databases and SPEF.
TOP_ON ?= placed
ifeq ($(TOP_ON),routed)
BANK_PLACED_DB ?= build/flow/results/asap7/veq_bank/base/6_final.odb
RING_PLACED_DB ?= build/flow/results/asap7/veq_ring/base/6_final.odb
BANK_SPEF ?= build/flow/results/asap7/veq_bank/base/6_final.spef
RING_SPEF ?= build/flow/results/asap7/veq_ring/base/6_final.spef
TOP_RESTORE_PINS ?= 0
PARTITION_TREE ?= 1
else
BANK_PLACED_DB ?= build/flow/results/asap7/veq_bank/base/3_place.odb
RING_PLACED_DB ?= build/flow/results/asap7/veq_ring/base/3_place.odb
endif
BANK_SDC ?= constraints/veq_bank_func.sdc
RING_SDC ?= constraints/veq_ring_func.sdc
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_ABSTRACTS=$(TOP_ABSTRACTS) taskset -c 0-$$(($(TOP_THREADS) - 1)) openroad -no_splash -threads $(TOP_THREADS) -exit
TOP_RTL = $(wildcard rtl/veq_pkg.sv rtl/common/*.sv rtl/top/*.sv)
TOP_CORNERS = ss tt ff
# 1 while the partition flow's I/O placement moves the partition pins off their designed edges
TOP_RESTORE_PINS ?= 1
# 1 when the partition databases above have their clock trees (4_cts.odb and later)
PARTITION_TREE ?= 0

.PHONY: top-abstracts top-synth top-floorplan top-place top-image top-congestion top-cts top-route top-clock-latency \
  top-clock-latency-fails check-floorplan check-floorplan-fails

# PARTITION ABSTRACTS
# One session for each corner, from an SDC without set_driving_cell.
$(TOP_ABSTRACTS)/veq_bank.lef: $(BANK_PLACED_DB) $(BANK_SPEF) $(BANK_SDC) flow/veq_top/abstract.tcl
	mkdir -p $(TOP_ABSTRACTS)
	for corner in $(TOP_CORNERS); do \
	  TOP_RESTORE_PINS=$(TOP_RESTORE_PINS) PARTITION_TREE=$(PARTITION_TREE) PARTITION=veq_bank PARTITION_DB=$(BANK_PLACED_DB) PARTITION_SPEF=$(BANK_SPEF) PARTITION_SDC=$(BANK_SDC) TOP_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/veq_top/abstract.tcl > $(TOP_ABSTRACTS)/veq_bank_$$corner.log 2>&1 || exit 1; \
	done

$(TOP_ABSTRACTS)/veq_ring.lef: $(RING_PLACED_DB) $(RING_SPEF) $(RING_SDC) flow/veq_top/abstract.tcl
	mkdir -p $(TOP_ABSTRACTS)
	for corner in $(TOP_CORNERS); do \
	  TOP_RESTORE_PINS=$(TOP_RESTORE_PINS) PARTITION_TREE=$(PARTITION_TREE) PARTITION=veq_ring PARTITION_DB=$(RING_PLACED_DB) PARTITION_SPEF=$(RING_SPEF) PARTITION_SDC=$(RING_SDC) TOP_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/veq_top/abstract.tcl > $(TOP_ABSTRACTS)/veq_ring_$$corner.log 2>&1 || exit 1; \
	done

top-abstracts: $(TOP_ABSTRACTS)/veq_bank.lef $(TOP_ABSTRACTS)/veq_ring.lef

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_RTL) flow/veq_top/synth.tcl $(TOP_ABSTRACTS)/veq_bank.lef $(TOP_ABSTRACTS)/veq_ring.lef
	mkdir -p $(TOP_BUILD)
	TOP_BUILD=$(TOP_BUILD) TOP_ABSTRACTS=$(TOP_ABSTRACTS) TMPDIR=/tmp yosys -c flow/veq_top/synth.tcl > $(TOP_BUILD)/synth.log 2>&1

top-synth: $(TOP_BUILD)/synth.v

# FLOORPLAN
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/veq_top/setup.tcl flow/veq_top/settings.tcl flow/veq_top/floorplan.tcl flow/veq_top/pdn.tcl \
  flow/veq_top/scan_swap.tcl constraints/veq_top_func.sdc views/droop_sensor.lef
	$(TOP_OPENROAD) flow/veq_top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

top-floorplan: $(TOP_BUILD)/floorplan.odb

# PLACEMENT AND GLOBAL ROUTE
$(TOP_BUILD)/routed_global.odb: $(TOP_BUILD)/floorplan.odb flow/veq_top/place.tcl flow/veq_top/guides.tcl \
  flow/common/scan_stitch.tcl
	$(TOP_OPENROAD) flow/veq_top/place.tcl > $(TOP_BUILD)/place.log 2>&1

top-place: $(TOP_BUILD)/routed_global.odb

# CONGESTION MAP
top-congestion: $(TOP_BUILD)/routed_global.odb
	CONGESTION_CSV=$(TOP_BUILD)/congestion.csv TOP_BUILD=$(TOP_BUILD) openroad -no_splash -exit flow/veq_top/congestion.tcl \
	  > $(TOP_BUILD)/congestion.log 2>&1
	python3 flow/veq_top/congestion_image.py $(TOP_BUILD)/congestion.csv $(TOP_BUILD)/veq_top_congestion.png

# CLOCK TREE
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/routed_global.odb flow/veq_top/cts.tcl flow/veq_top/trunk.tcl flow/common/clock_trim.tcl flow/common/clock_leaves.tcl constraints/veq_top_func.sdc
	$(TOP_OPENROAD) flow/veq_top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1

top-cts: $(TOP_BUILD)/cts.odb

# ROUTING
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/veq_top/route.tcl
	$(TOP_OPENROAD) flow/veq_top/route.tcl > $(TOP_BUILD)/route.log 2>&1

top-route: $(TOP_BUILD)/route.odb

# FLAT CLOCK LATENCY
# Insertion delay and skew from the clk port to every flop and SRAM clock pin through both levels, timed flat in
# sta at SS on each level's final netlist and extracted parasitics from its sign-off run (FLAT_DIRS, flow/checks.mk).
# The second target shows that the script fails on a limit that the design misses.
LATENCY_RUN = $(FLAT_DIRS) FLAT_MODE=func FLAT_CORNER=SS $(FLAT_STA) scripts/clock_latency.tcl

top-clock-latency: scripts/clock_latency.tcl scripts/flat_design.tcl
	@mkdir -p $(CHECKS_OUT)
	LATENCY_MAX_PS=560 SKEW_MAX_PS=100 $(LATENCY_RUN) > $(CHECKS_OUT)/clock_latency.log 2>&1; status=$$?; \
	  grep -E "^(LEVEL|LATENCY|SKEW|SPREAD|PASS|FAIL)" $(CHECKS_OUT)/clock_latency.log; exit $$status

top-clock-latency-fails: scripts/clock_latency.tcl scripts/flat_design.tcl
	@mkdir -p $(CHECKS_OUT)
	! LATENCY_MAX_PS=100 SKEW_MAX_PS=10 $(LATENCY_RUN) > $(CHECKS_OUT)/clock_latency_fails.log 2>&1
	grep -q "^FAIL insertion delay above 100 ps" $(CHECKS_OUT)/clock_latency_fails.log

# The OpenROAD GUI here writes no image files, so KLayout draws the placed DEF.
top-image: $(TOP_BUILD)/routed_global.odb
	echo 'read_db $(TOP_BUILD)/placed.odb; write_def $(TOP_BUILD)/placed.def' | openroad -no_splash -exit > $(TOP_BUILD)/image.log 2>&1
	TOP_BUILD=$(TOP_BUILD) TOP_ABSTRACTS=$(TOP_ABSTRACTS) QT_QPA_PLATFORM=offscreen klayout -z -r flow/veq_top/image.py >> $(TOP_BUILD)/image.log 2>&1

# FLOORPLAN CHECK
check-floorplan: $(TOP_BUILD)/routed_global.odb
	CHECK_LEVEL=veq_top CHECK_DB=$(TOP_BUILD)/routed_global.odb CHECK_SETTINGS=flow/veq_top/settings.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The settings in tests/cases move the sensor and widen a channel, so the check must fail on them.
check-floorplan-fails: $(TOP_BUILD)/routed_global.odb
	! CHECK_LEVEL=veq_top CHECK_DB=$(TOP_BUILD)/routed_global.odb CHECK_SETTINGS=tests/cases/veq_top_settings_sensor_moved.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(TOP_BUILD)/check_fails.log 2>&1
	grep -q "^FAIL settings_sensor" $(TOP_BUILD)/check_fails.log
	grep -q "^FAIL settings_channel" $(TOP_BUILD)/check_fails.log

.PHONY: top-final top-views top-eco

# ROUTE ECO
# One round of slew, setup and hold repair on the routed top with its extracted parasitics at SS and FF, in
# functional mode and then for hold in shift mode, with only the changed nets routed again
# (flow/common/route_eco.tcl). The fill is taken out for the round and put back by the final stage.
TOP_LIBS = $(foreach vt,R L,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
  views/droop_sensor_$(2).lib $(TOP_ABSTRACTS)/veq_bank_$(2).lib $(TOP_ABSTRACTS)/veq_ring_$(2).lib
# TOP_ECO = 0 leaves the round out. The route repairs hold 30 ps above zero on its global route, and once extracted
# a single scan input (u_response.g_slot[1].word_q[49]/SI) still read -2.0 ps at FF, with no other endpoint
# under +10 ps, so the round has little to repair. The round of the build of commit 2f300a7, which extracted in
# the routing session, left 121 markers round 146 rerouted nets.
TOP_ECO ?= 1
ifeq ($(TOP_ECO),1)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/common/route_eco.tcl flow/veq_top/eco_route.tcl flow/veq_top/eco_bounds.tcl \
  constraints/veq_top_func.sdc constraints/veq_top_shift.sdc
	VEQ_FLOW=1 VEQ_ODB_IN=$(TOP_BUILD)/route.odb VEQ_ODB_OUT=$(TOP_BUILD)/eco_new.odb VEQ_DRC_OUT=$(TOP_BUILD)/eco_drc.rpt \
	  VEQ_SDC=constraints/veq_top_func.sdc VEQ_HOLD_SDC=constraints/veq_top_shift.sdc \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' OR_SEED=7 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIB_FILES='$(call TOP_LIBS,SS,ss)' FAST_LIB_FILES='$(call TOP_LIBS,FF,ff)' \
	  FASTROUTE_TCL=/dev/null VEQ_ECO_ROUTE_TCL=flow/veq_top/eco_route.tcl VEQ_ECO_BOUNDS_TCL=flow/veq_top/eco_bounds.tcl \
	  SETUP_SLACK_MARGIN=5 HOLD_SLACK_MARGIN=10 DETAILED_ROUTE_END_ITERATION=10 \
	  $(TOP_OPENROAD) flow/common/route_eco.tcl > $(TOP_BUILD)/eco.log 2>&1
	mv $(TOP_BUILD)/eco_new.odb $@
else
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb
	cp $< $@
endif

top-eco: $(TOP_BUILD)/eco.odb

# FINAL STAGE
# Fill, database, DEF, netlist and parasitics of the routed top, then its constraints by mode on that database.
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb flow/veq_top/final.tcl flow/veq_top/views.tcl constraints/veq_top_func.sdc \
  constraints/veq_top_shift.sdc
	$(TOP_OPENROAD) flow/veq_top/final.tcl > $(TOP_BUILD)/final.log 2>&1 || { rm -f $@; exit 1; }
	for mode in func shift; do \
	  TOP_VIEW=sdc TOP_MODE=$$mode $(TOP_OPENROAD) flow/veq_top/views.tcl > $(TOP_BUILD)/final_$$mode.log 2>&1 \
	    || { rm -f $@; exit 1; }; \
	done

# GDS
# The partitions' GDS come from their own final stage and are merged whole. The sensor, the SRAMs and the
# register files have no layout, so they stay empty cells at their places.
TOP_PARTITION_GDS ?= $(foreach partition,veq_bank veq_ring,build/flow/results/asap7/$(partition)/base/6_final.gds)
TOP_CELL_GDS = $(foreach vt,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  views/droop_sensor.lef $(TOP_ABSTRACTS)/veq_bank.lef $(TOP_ABSTRACTS)/veq_ring.lef

# KLayout finds the LEF files relative to the DEF's folder, and streams a DEF without its vias if they are not there.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_PARTITION_GDS) scripts/merge_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=veq_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd in_files="$(TOP_CELL_GDS) $(TOP_PARTITION_GDS)" \
	  -rd allow_empty='fake.*|droop_sensor$$' -rd out_file=$@ -r scripts/merge_gds.py > $(TOP_BUILD)/gds.log 2>&1 \
	  || { rm -f $@; grep ERROR $(TOP_BUILD)/gds.log; exit 1; }

top-final: $(TOP_BUILD)/final.gds

# ROUTED PICTURE
# Partitions, the sensor and its keep-out, the spine and the port groups, labelled, on layers M3 to M6.
.PHONY: top-image-routed
top-image-routed: $(TOP_BUILD)/final.gds
	@mkdir -p runs/img
	VEQ_LAYOUT=$(TOP_BUILD)/final.gds VEQ_PNG=runs/img/veq_top_routed.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/veq_top/routed_image.py > $(TOP_BUILD)/routed_image.log 2>&1

# HAND-OFF VIEWS
# LEF abstract and Liberty at each corner, one corner a session, with the GDS, netlist, SPEF and SDC by mode.
HANDOFF ?= build/flow/handoff

$(HANDOFF)/veq_top.gds: $(TOP_BUILD)/final.gds flow/veq_top/views.tcl
	mkdir -p $(HANDOFF)
	for corner in $(TOP_CORNERS); do \
	  TOP_VIEW=liberty TOP_CORNER=$$corner HANDOFF=$(HANDOFF) $(TOP_OPENROAD) flow/veq_top/views.tcl \
	    > $(TOP_BUILD)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_BUILD)/final.v $(HANDOFF)/veq_top.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/veq_top.spef
	for mode in func shift; do cp $(TOP_BUILD)/final_$$mode.sdc $(HANDOFF)/veq_top_$$mode.sdc; done
	cp $< $@

top-views: $(HANDOFF)/veq_top.gds

# PARTITION HAND-OFF VIEWS
# Each partition's final GDS, netlist and parasitics, the top's abstract of it (every wire obstructed, pins
# open) and its Liberty at SS, TT and FF as the top's abstract step wrote them, and its SDC by mode, with the
# outside reference resolved to a register (flow/common/handoff_sdc.tcl). One
# extraction rule set serves every corner, so one SPEF stands for all three.
.PHONY: handoff
handoff: top-views
	for partition in veq_bank veq_ring; do \
	  results=build/flow/results/asap7/$$partition/base; mkdir -p $(HANDOFF)/$$partition; \
	  cp $$results/6_final.gds $(HANDOFF)/$$partition/$$partition.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$partition/$$partition.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$partition/$$partition.spef; \
	  cp $(TOP_ABSTRACTS)/$$partition.lef $(HANDOFF)/$$partition/$$partition.lef; \
	  for corner in $(TOP_CORNERS); do cp $(TOP_ABSTRACTS)/$${partition}_$$corner.lib $(HANDOFF)/$$partition/; done; \
	done
	$(call handoff_sdc,veq_bank)
	$(call handoff_sdc,veq_ring)

# $(1) partition
handoff_sdc = results=build/flow/results/asap7/$(1)/base; for mode in func shift; do \
  SLOW_LIB_FILES="$(call orfs_var,$(1),SLOW_LIB_FILES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  VEQ_ODB=$$results/6_final.odb VEQ_SPEF=$$results/6_final.spef VEQ_SDC=constraints/$(1)_$$mode.sdc \
  VEQ_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc openroad -no_init -exit flow/common/handoff_sdc.tcl \
    > $(HANDOFF)/$(1)/sdc_$$mode.log 2>&1 || exit 1; done
