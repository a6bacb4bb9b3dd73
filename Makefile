FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build/flow
NUM_CORES ?= 6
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

# $(1) design, $(2) stage, $(3) stage before, $(4) input files, $(5) config.mk sections, $(6) ORFS targets
define stage
$(BUILD)/stamps/$(1)/$(2).sum: $(if $(3),$(BUILD)/stamps/$(1)/$(3).done) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(4) $(if $(3),$(BUILD)/stamps/$(1)/$(3).done); \
	  $(call config_section,flow/$(1)/config.mk,$(5)); \
	  echo '$(DONT_USE) $(NUM_CORES) $(OR_SEED)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(BUILD)/stamps/$(1)/$(2).done: $(BUILD)/stamps/$(1)/$(2).sum
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk $(6)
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
$(call stage,$(1),floorplan,synth,constraints/$(1)_func.sdc $(wildcard flow/common/*.tcl) \
  $(wildcard flow/$(1)/*.tcl),CORNERS FLOORPLAN,do-floorplan)
$(call stage,$(1),gplace,floorplan,flow/common/scan_stitch.tcl,PLACEMENT,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
$(call stage,$(1),place,gplace,,PLACEMENT,\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

.PHONY: $(1)-report
$(1)-report: $(1)-place
	@mkdir -p $(BUILD)/$(1)
	SLOW_LIB_FILES="$$(call orfs_var,$(1),SLOW_LIB_FILES)" FAST_LIB_FILES="$$(call orfs_var,$(1),FAST_LIB_FILES)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VEQ_ODB=$(BUILD)/results/asap7/$(1)/base/3_place.odb \
	  VEQ_SDC=$(BUILD)/results/asap7/$(1)/base/3_place.sdc \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/common/report.tcl > $(BUILD)/$(1)/report.log 2>&1
	grep -E "^(wns|tns|cells|threshold|utilization)" $(BUILD)/$(1)/report.log
endef

# PARTITIONS
PARTITION_RTL = rtl/veq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/$(1)/*.sv))
$(eval $(call partition,veq_bank,$(call PARTITION_RTL,bank)))
$(eval $(call partition,veq_ring,$(call PARTITION_RTL,ring)))

partitions: veq_bank-place veq_ring-place

# CI
# Synthesis, floorplan, scan and global placement of the bank, then the checks that fail the landing.
ci-flow:
	scripts/ci_flow.sh veq_bank

-include $(wildcard flow/*.mk)

model:
	$(MAKE) -C model
