FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD     := $(CURDIR)/build/flow
NUM_CORES ?= 7
OR_SEED   ?= 7

# Yosys maps every register to DFFHQx4 unless it is barred, and the platform overwrites DONT_USE_CELLS from a
# design's config, so the list is given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(BUILD) VEQ_ROOT=$(CURDIR) VEQ_FLOW=1 \
  NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all partitions model ci-flow FORCE
all: partitions

# STAGE STAMPS
# A stage's .sum holds the hashes of its inputs and is rewritten only when they change, so a stage reruns
# when the content of a script, a source, its own sections of config.mk or the stage before it changes, and
# never for a date. ORFS's do- targets run a step unconditionally.
config_section = awk '/^\# [A-Z]+$$$$/ { keep = index(" $(2) ", " " $$$$2 " ") > 0 } keep' $(1)

# $(1) design, $(2) stage, $(3) stage before, $(4) input files, $(5) config.mk sections, $(6) ORFS targets,
# $(7) a command of our own in place of ORFS
define stage
$(BUILD)/stamps/$(1)/$(2).sum: $(if $(3),$(BUILD)/stamps/$(1)/$(3).done) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(4) $(if $(3),$(BUILD)/stamps/$(1)/$(3).done); \
	  $(call config_section,flow/$(1)/config.mk,$(5)); \
	  echo '$(DONT_USE) $(NUM_CORES) $(OR_SEED)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(BUILD)/stamps/$(1)/$(2).done: $(BUILD)/stamps/$(1)/$(2).sum
	$(if $(7),$(7),$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk $(6))
	cp $$< $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/stamps/$(1)/$(2).done
endef

# A variable as ORFS works it out for design $(1)
orfs_var = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD) VEQ_ROOT=$(CURDIR) --eval 'veq-print: ; @echo $$($(2))' veq-print)

# $(1) design, $(2) its RTL in order
define partition
$(call stage,$(1),synth,,$(2) constraints/$(1)_func.sdc,SOURCES MACROS SYNTHESIS,\
  do-yosys-canonicalize do-yosys do-1_synth)
$(call stage,$(1),floorplan,synth,constraints/$(1)_func.sdc $(FLOORPLAN_TCL) $(wildcard flow/$(1)/*.tcl),\
  CORNERS FLOORPLAN,do-floorplan)
$(call stage,$(1),gplace,floorplan,flow/common/scan_stitch.tcl,PLACEMENT,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
$(call stage,$(1),place,gplace,,PLACEMENT,\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
$(call stage,$(1),cts,place,flow/common/clock_prepare.tcl flow/common/clock.tcl flow/common/clock_trim.tcl flow/common/clock_leaves.tcl flow/common/scan_order.tcl constraints/$(1)_func.sdc,CLOCK,\
  do-4_1_cts do-4_cts)
$(call stage,$(1),grt,cts,flow/common/clock_route.tcl flow/common/fastroute.tcl,ROUTE,do-5_1_grt)
$(call stage,$(1),route,grt,,ROUTE,,\
  $$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk do-5_2_route && \
  cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_drt.odb)
$(call stage,$(1),eco,route,flow/route_eco.mk flow/common/route_eco.tcl flow/common/clock_trim.tcl constraints/$(1)_func.sdc,ROUTE ECO,,\
  $$(call route_eco,$(1)))
$(call stage,$(1),final,eco,,FINISH,\
  do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# TIMING VIEWS
# LEF abstract and Liberty for the top, from the placed database first and then from the routed one, to the
# same files. Each corner is written in a session of its own.
$(call stage,$(1),abstract-placed,place,flow/common/abstract.tcl constraints/$(1)_func.sdc,,,\
  $$(call views,$(1),3_place.odb,placement))
$(call stage,$(1),abstract,final,flow/common/abstract.tcl constraints/$(1)_func.sdc,,,\
  $$(call views,$(1),6_final.odb,6_final.spef))

# LAYOUT PICTURES
.PHONY: $(1)-image-placed $(1)-image-routed
$(1)-image-placed:
	@mkdir -p runs/img $(BUILD)/$(1)
	echo 'read_db $(BUILD)/results/asap7/$(1)/base/3_place.odb; write_def $(BUILD)/$(1)/placed.def' | \
	  openroad -no_init -exit > $(BUILD)/$(1)/image.log 2>&1
	VEQ_LAYOUT=$(BUILD)/$(1)/placed.def VEQ_PNG=runs/img/$(1)_placed.png \
	  VEQ_LEFS="$$(call orfs_var,$(1),TECH_LEF) $$(call orfs_var,$(1),SC_LEF) $$(call orfs_var,$(1),ADDITIONAL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/image.py >> $(BUILD)/$(1)/image.log 2>&1

$(1)-image-routed:
	@mkdir -p runs/img $(BUILD)/$(1)
	VEQ_LAYOUT=$(BUILD)/results/asap7/$(1)/base/6_final.gds VEQ_PNG=runs/img/$(1)_routed.png \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/image.py >> $(BUILD)/$(1)/image.log 2>&1

.PHONY: $(1)-report
$(1)-report:
	@mkdir -p $(BUILD)/$(1)
	SLOW_LIB_FILES="$$(call orfs_var,$(1),SLOW_LIB_FILES)" FAST_LIB_FILES="$$(call orfs_var,$(1),FAST_LIB_FILES)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VEQ_ODB=$(BUILD)/results/asap7/$(1)/base/$(REPORT_ODB) \
	  VEQ_PARASITICS=$(REPORT_PARASITICS) VEQ_TREE=$(REPORT_TREE) VEQ_SDC=constraints/$(1)_func.sdc \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/common/report.tcl > $(BUILD)/$(1)/report_$(REPORT_STAGE).log 2>&1
	grep -E "^(wns|tns|cells|threshold|utilization|insertion)" \
	  $(BUILD)/$(1)/report_$(REPORT_STAGE).log
endef

results = $(BUILD)/results/asap7/$(1)/base

# $(1) design, $(2) database in its results, $(3) parasitics: placement or a SPEF in its results
views = mkdir -p $(BUILD)/$(1) && for corner in slow typical fast; do \
  SLOW_LIB_FILES="$(call orfs_var,$(1),SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_var,$(1),FAST_LIB_FILES)" \
  TYPICAL_LIB_FILES="$(call orfs_var,$(1),TC_NLDM_LIB_FILES) $(call orfs_var,$(1),ADDITIONAL_LIBS)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VEQ_CORNER=$$corner VEQ_DESIGN=$(1) VEQ_OUT=$(BUILD)/$(1) \
  VEQ_ODB=$(BUILD)/results/asap7/$(1)/base/$(2) VEQ_PARASITICS=$(3) VEQ_SDC=constraints/$(1)_func.sdc \
  openroad -no_init -threads $(NUM_CORES) -exit flow/common/abstract.tcl > $(BUILD)/$(1)/abstract_$$corner.log 2>&1 \
  || exit 1; done

# REPORTS
# make veq_bank-report REPORT_STAGE=cts reports the database of that stage.
REPORT_STAGE ?= place
REPORT_ODB = $(word 1,$(report_$(REPORT_STAGE)))
REPORT_PARASITICS = $(word 2,$(report_$(REPORT_STAGE)))
REPORT_TREE = $(word 3,$(report_$(REPORT_STAGE)))
report_place = 3_place.odb placement 0
report_cts = 4_cts.odb placement 1
report_grt = 5_1_grt.odb global_routing 1
report_final = 6_final.odb 6_final.spef 1

# PARTITIONS
FLOORPLAN_TCL = $(addprefix flow/common/,outline.tcl grid.tcl pins.tcl macros.tcl pdn.tcl strap_check.tcl scan_swap.tcl)
PARTITION_RTL = rtl/veq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/$(1)/*.sv))
$(eval $(call partition,veq_bank,$(call PARTITION_RTL,bank)))
$(eval $(call partition,veq_ring,$(call PARTITION_RTL,ring)))

partitions: veq_bank-abstract veq_ring-abstract

# CI
# Synthesis, floorplan, scan and global placement of the bank, then the checks that fail the landing.
ci-flow:
	scripts/ci_flow.sh veq_bank

-include $(wildcard flow/*.mk)

model:
	$(MAKE) -C model
