# TOP LEVEL: synthesis, floorplan and placement of veq_top on the partitions' abstracts

TOP_BUILD ?= build/flow/veq_top
TOP_ABSTRACTS ?= $(TOP_BUILD)/abstracts
TOP_THREADS ?= 4
BANK_PLACED_DB ?= build/flow/results/asap7/veq_bank/base/3_place.odb
RING_PLACED_DB ?= build/flow/results/asap7/veq_ring/base/3_place.odb
BANK_SDC ?= constraints/veq_bank_func.sdc
RING_SDC ?= constraints/veq_ring_func.sdc
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_ABSTRACTS=$(TOP_ABSTRACTS) taskset -c 0-$$(($(TOP_THREADS) - 1)) openroad -no_splash -threads $(TOP_THREADS) -exit
TOP_RTL = $(wildcard rtl/veq_pkg.sv rtl/common/*.sv rtl/top/*.sv)
TOP_CORNERS = ss tt ff

.PHONY: top-abstracts top-synth top-floorplan top-place top-image check-floorplan check-floorplan-fails

# PARTITION ABSTRACTS
# One session for each corner, from an SDC without set_driving_cell.
$(TOP_ABSTRACTS)/veq_bank.lef: $(BANK_PLACED_DB) $(BANK_SDC) flow/veq_top/abstract.tcl
	mkdir -p $(TOP_ABSTRACTS)
	for corner in $(TOP_CORNERS); do \
	  PARTITION=veq_bank PARTITION_DB=$(BANK_PLACED_DB) PARTITION_SDC=$(BANK_SDC) TOP_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/veq_top/abstract.tcl > $(TOP_ABSTRACTS)/veq_bank_$$corner.log 2>&1 || exit 1; \
	done

$(TOP_ABSTRACTS)/veq_ring.lef: $(RING_PLACED_DB) $(RING_SDC) flow/veq_top/abstract.tcl
	mkdir -p $(TOP_ABSTRACTS)
	for corner in $(TOP_CORNERS); do \
	  PARTITION=veq_ring PARTITION_DB=$(RING_PLACED_DB) PARTITION_SDC=$(RING_SDC) TOP_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/veq_top/abstract.tcl > $(TOP_ABSTRACTS)/veq_ring_$$corner.log 2>&1 || exit 1; \
	done

top-abstracts: $(TOP_ABSTRACTS)/veq_bank.lef $(TOP_ABSTRACTS)/veq_ring.lef

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_RTL) flow/veq_top/synth.tcl $(TOP_ABSTRACTS)/veq_bank.lef $(TOP_ABSTRACTS)/veq_ring.lef
	mkdir -p $(TOP_BUILD)
	TOP_BUILD=$(TOP_BUILD) TOP_ABSTRACTS=$(TOP_ABSTRACTS) TMPDIR=/tmp yosys -c flow/veq_top/synth.tcl > $(TOP_BUILD)/synth.log 2>&1

top-synth: $(TOP_BUILD)/synth.v

# FLOORPLAN
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/veq_top/setup.tcl flow/veq_top/settings.tcl flow/veq_top/floorplan.tcl flow/veq_top/pdn.tcl constraints/veq_top_func.sdc views/droop_sensor.lef
	$(TOP_OPENROAD) flow/veq_top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

top-floorplan: $(TOP_BUILD)/floorplan.odb

# PLACEMENT AND GLOBAL ROUTE
$(TOP_BUILD)/routed_global.odb: $(TOP_BUILD)/floorplan.odb flow/veq_top/place.tcl
	$(TOP_OPENROAD) flow/veq_top/place.tcl > $(TOP_BUILD)/place.log 2>&1

top-place: $(TOP_BUILD)/routed_global.odb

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
