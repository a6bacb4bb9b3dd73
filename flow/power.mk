# SENSOR SUPPLY AND IR ESTIMATE
# vdd-sns-stack lists the VDD_SNS stack of the top's latest database and fails on a missing layer or via
# level, sensor-views holds the sensor's LEF, Liberty files and model to each other, and ir-estimate runs the
# project's static drop estimate on the top. The sign-off figures come from signoff's grid and ir checks.

POWER_OUT ?= build/power
POWER_DB  ?= $(firstword $(wildcard $(addprefix $(TOP_BUILD)/,final.odb route.odb cts.odb routed_global.odb floorplan.odb)) \
  $(TOP_BUILD)/floorplan.odb)
# Each partition's own cells at the default activity, from report_power on its placed database (mW).
IR_BANK_LOGIC_MW ?= 5.6
IR_RING_LOGIC_MW ?= 15.2

.PHONY: vdd-sns-stack vdd-sns-stack-fails sensor-views sensor-views-fails ir-estimate

vdd-sns-stack:
	STACK_DB=$(POWER_DB) openroad -no_splash -exit scripts/vdd_sns_stack.tcl

# The case removes the M8 straps of the stack.
vdd-sns-stack-fails:
	@mkdir -p $(POWER_OUT)
	! STACK_DB=$(POWER_DB) STACK_CASE=tests/cases/vdd_sns_stack_no_m8.tcl openroad -no_splash -exit \
	  scripts/vdd_sns_stack.tcl > $(POWER_OUT)/stack_fails.log 2>&1
	grep "^FAIL wires_M8" $(POWER_OUT)/stack_fails.log

sensor-views:
	python3 scripts/sensor_views.py

# The case gives one Liberty file a wrong supply.
sensor-views-fails:
	@mkdir -p $(POWER_OUT)
	! python3 scripts/sensor_views.py --case tests/cases/droop_sensor_views_bad_supply.patch \
	  > $(POWER_OUT)/sensor_views_fails.log 2>&1
	grep "^FAIL" $(POWER_OUT)/sensor_views_fails.log

ir-estimate:
	@mkdir -p $(POWER_OUT)/ir
	TOP_CORNER=tt IR_DB=$(POWER_DB) IR_OUT=$(POWER_OUT)/ir IR_BANK_LOGIC_MW=$(IR_BANK_LOGIC_MW) \
	  IR_RING_LOGIC_MW=$(IR_RING_LOGIC_MW) $(TOP_OPENROAD) scripts/ir_estimate.tcl
