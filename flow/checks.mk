# SCAN SHIFT AND FOUR-STATE CHECKS
# scan-shift flushes a pattern through every chain of each level's netlist, and then through all 16 chains of
# the top linked with its partitions. xcheck runs the top's RTL and the linked top netlist in Icarus after
# reset. Each -fails target runs its check on bad cases from tests/cases and passes only when the check fails
# on each of them for the reason that the case plants.

CHECKS_OUT     ?= build/checks
CHECKS_THREADS ?= 2

# Each level's newest database is taken by file time, so that a stage left from an earlier run is not read
# while the flow runs again. The runs print the database and its time, and fail on the final one's name when
# there is none.
scan_newest     = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))),$(firstword $(1)))
SCAN_BANK_DB   ?= $(call scan_newest,$(addprefix build/flow/results/asap7/veq_bank/base/,6_final.odb 5_1_grt.odb \
  4_cts.odb 3_place.odb))
SCAN_RING_DB   ?= $(call scan_newest,$(addprefix build/flow/results/asap7/veq_ring/base/,6_final.odb 5_1_grt.odb \
  4_cts.odb 3_place.odb))
SCAN_TOP_DB    ?= $(call scan_newest,$(addprefix build/flow/veq_top/,final.odb route.odb routed_global.odb cts.odb \
  placed.odb))
SCAN_RUN        = SCAN_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh
SCAN_LINK       = SCAN_THREADS=$(CHECKS_THREADS) scripts/flat_netlist.sh $(SCAN_TOP_DB) $(SCAN_BANK_DB) $(SCAN_RING_DB)

# The top's own four chains come first, then the ring writer's four and two for each bank.
SCAN_TOP_CHAINS = 4,u_ring:4,u_bank0:2,u_bank1:2,u_bank2:2,u_bank3:2

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails

scan-shift:
	@status=0; \
	$(SCAN_RUN) $(SCAN_BANK_DB) 2 $(CHECKS_OUT)/scan_veq_bank || status=1; \
	$(SCAN_RUN) $(SCAN_RING_DB) 4 $(CHECKS_OUT)/scan_veq_ring || status=1; \
	$(SCAN_RUN) $(SCAN_TOP_DB) 4 $(CHECKS_OUT)/scan_veq_top || status=1; \
	{ $(SCAN_LINK) $(CHECKS_OUT)/scan_linked/netlist && \
	  $(SCAN_RUN) $(CHECKS_OUT)/scan_linked/netlist $(SCAN_TOP_CHAINS) $(CHECKS_OUT)/scan_linked; } || status=1; \
	exit $$status

# Each case exchanges the chain inputs of two flops on a bank's two chains, so that each chain leaves by the
# other's port: once in the bank's own netlist, once in bank 0 of the linked top.
scan-shift-fails:
	@mkdir -p $(CHECKS_OUT)
	! $(SCAN_RUN) $(SCAN_BANK_DB) 2 $(CHECKS_OUT)/scan_veq_bank_case tests/cases/scan_shift_swapped_links.txt \
	  > $(CHECKS_OUT)/scan_shift_fails.log 2>&1
	grep -E "^FAIL veq_bank chain [01]:" $(CHECKS_OUT)/scan_shift_fails.log
	grep -q "^FAIL veq_bank chain 0: .*ends at scan_out\[1\].*shows scan_in\[1\]" $(CHECKS_OUT)/scan_shift_fails.log
	grep -q "^FAIL veq_bank chain 1: .*ends at scan_out\[0\].*shows scan_in\[0\]" $(CHECKS_OUT)/scan_shift_fails.log
	$(SCAN_LINK) $(CHECKS_OUT)/scan_linked_case/netlist
	! $(SCAN_RUN) $(CHECKS_OUT)/scan_linked_case/netlist $(SCAN_TOP_CHAINS) $(CHECKS_OUT)/scan_linked_case \
	  tests/cases/scan_shift_linked_swapped_links.txt > $(CHECKS_OUT)/scan_shift_linked_fails.log 2>&1
	grep -E "^FAIL veq_top chain (8|9):" $(CHECKS_OUT)/scan_shift_linked_fails.log
	grep -q "^FAIL veq_top chain 8: .*ends at scan_out\[9\].*shows scan_in\[9\]" $(CHECKS_OUT)/scan_shift_linked_fails.log
	grep -q "^FAIL veq_top chain 9: .*ends at scan_out\[8\].*shows scan_in\[8\]" $(CHECKS_OUT)/scan_shift_linked_fails.log

xcheck:
	@status=0; \
	scripts/xcheck.sh $(CHECKS_OUT)/xcheck || status=1; \
	{ $(SCAN_LINK) $(CHECKS_OUT)/xcheck_linked/netlist && \
	  scripts/xcheck.sh --netlist $(CHECKS_OUT)/xcheck_linked/netlist $(CHECKS_OUT)/xcheck_linked; } || status=1; \
	exit $$status

# The RTL case drops the reset of the response output register, which must then show rsp_valid as X. The
# netlist case ties the ring writer's reset pin inactive, so that its AXI valid must be X.
xcheck-fails:
	@mkdir -p $(CHECKS_OUT)
	! scripts/xcheck.sh $(CHECKS_OUT)/xcheck_case tests/cases/xcheck_rsp_valid_unreset.patch \
	  > $(CHECKS_OUT)/xcheck_fails.log 2>&1
	grep -q "^XCHECK rsp_valid is x" $(CHECKS_OUT)/xcheck_fails.log
	grep "^XCHECK FAIL" $(CHECKS_OUT)/xcheck_fails.log
	$(SCAN_LINK) $(CHECKS_OUT)/xcheck_linked_case/netlist tests/cases/xcheck_ring_reset_tied.ys
	! scripts/xcheck.sh --netlist $(CHECKS_OUT)/xcheck_linked_case/netlist $(CHECKS_OUT)/xcheck_linked_case \
	  > $(CHECKS_OUT)/xcheck_linked_fails.log 2>&1
	grep -q "^XCHECK axi_awvalid is x" $(CHECKS_OUT)/xcheck_linked_fails.log
	grep "^XCHECK FAIL" $(CHECKS_OUT)/xcheck_linked_fails.log

# FLAT TIMING AND THE DESIGN'S OWN MEASUREMENTS
# The timing targets read each level's netlist and extracted SPEF from its full sign-off run, the others the
# final databases. Each -fails target runs its check on a bad input and passes only when the check fails on it
# for the planted reason.

SIGNOFF_OUT   ?= build/signoff
FLAT_TOP_DIR  ?= $(SIGNOFF_OUT)/veq_top
FLAT_BANK_DIR ?= $(SIGNOFF_OUT)/veq_bank
FLAT_RING_DIR ?= $(SIGNOFF_OUT)/veq_ring
FLAT_PATHS    ?= 10
FINAL_BANK_DB ?= build/flow/results/asap7/veq_bank/base/6_final.odb
FINAL_RING_DB ?= build/flow/results/asap7/veq_ring/base/6_final.odb
FINAL_TOP_DB  ?= $(TOP_BUILD)/final.odb
SENSOR_SETUP_PS ?= 90
SENSOR_HOLD_PS  ?= 25

FLAT_DIRS = FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BANK_DIR=$(FLAT_BANK_DIR) FLAT_RING_DIR=$(FLAT_RING_DIR)
FLAT_STA  = sta -no_splash -threads $(CHECKS_THREADS) -exit
FINAL_DBS = FINAL_BANK_DB=$(FINAL_BANK_DB) FINAL_RING_DB=$(FINAL_RING_DB) FINAL_TOP_DB=$(FINAL_TOP_DB)
CHECKS_OPENROAD = openroad -no_splash -threads $(CHECKS_THREADS) -exit

.PHONY: flat-timing flat-timing-fails port-budgets port-budgets-fails sensor-timing sensor-timing-fails \
  utilization utilization-fails vt-share vt-share-fails keepout keepout-fails

# One sta session for each mode and corner.
flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; : > $(CHECKS_OUT)/flat/summary.txt; \
	for mode in func shift; do for corner in SS FF; do \
	  $(FLAT_DIRS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PATHS=$(FLAT_PATHS) \
	    FLAT_REPORT=$(CHECKS_OUT)/flat/$${mode}_$$corner.rpt \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FLAT|CROSSING|NOTE|FAIL|PASS)" $(CHECKS_OUT)/flat/$${mode}_$$corner.log >> $(CHECKS_OUT)/flat/summary.txt; \
	done; done; \
	cat $(CHECKS_OUT)/flat/summary.txt; exit $$status

# The first case leaves out the ring writer's files, the second gives it a SPEF that ends after its first net.
# Worst hold endpoints of the flat design by level and class, with launch and capture clock arrivals, at FF in
# both modes (a listing for the closure records, not a check).
HOLD_PATHS ?= 300
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(CHECKS_OUT)/hold
	@for mode in func shift; do \
	  $(FLAT_DIRS) FLAT_MODE=$$mode FLAT_CORNER=FF HOLD_PATHS=$(HOLD_PATHS) HOLD_REPORT=$(CHECKS_OUT)/hold/$${mode}_FF.rpt \
	    $(FLAT_STA) scripts/hold_paths.tcl > $(CHECKS_OUT)/hold/$${mode}_FF.log 2>&1 || exit 1; \
	done
	python3 scripts/hold_classes.py 20 1 $(CHECKS_OUT)/hold/func_FF.rpt $(CHECKS_OUT)/hold/shift_FF.rpt

flat-timing-fails:
	@mkdir -p $(CHECKS_OUT)/flat_case/ring/layout $(CHECKS_OUT)/flat_case/ring/parasitics
	! $(FLAT_DIRS) FLAT_RING_DIR=$(CHECKS_OUT)/flat_case/missing FLAT_MODE=func FLAT_CORNER=SS FLAT_PATHS=1 \
	  FLAT_REPORT=$(CHECKS_OUT)/flat_case/missing.rpt $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(CHECKS_OUT)/flat_case/missing.log 2>&1
	grep "^FAIL missing input: $(CHECKS_OUT)/flat_case/missing/layout/final.v" $(CHECKS_OUT)/flat_case/missing.log
	cp $(FLAT_RING_DIR)/layout/final.v $(CHECKS_OUT)/flat_case/ring/layout/final.v
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_RING_DIR)/parasitics/SS.spef > $(CHECKS_OUT)/flat_case/ring/parasitics/SS.spef
	! $(FLAT_DIRS) FLAT_RING_DIR=$(CHECKS_OUT)/flat_case/ring FLAT_MODE=func FLAT_CORNER=SS FLAT_PATHS=1 \
	  FLAT_REPORT=$(CHECKS_OUT)/flat_case/ring.rpt $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(CHECKS_OUT)/flat_case/ring.log 2>&1
	grep -E "^FAIL [0-9]+ loaded drivers have no parasitics" $(CHECKS_OUT)/flat_case/ring.log

# Top's side of every partition pin group against the partition budget note, at every bank placement.
port-budgets:
	@mkdir -p $(CHECKS_OUT)/budgets
	@status=0; for corner in SS FF; do \
	  $(FLAT_DIRS) FLAT_MODE=func FLAT_CORNER=$$corner BUDGET_DOC=doc/budgets.rst \
	    $(FLAT_STA) scripts/port_budgets.tcl > $(CHECKS_OUT)/budgets/$$corner.log 2>&1 || status=1; \
	  grep -E "^(MEAN|BUDGET|NOTE|FAIL|PASS)" $(CHECKS_OUT)/budgets/$$corner.log; \
	done; exit $$status

# The case cuts the dispatch budget of the bank to 200 ps, which no bank placement meets.
port-budgets-fails:
	@mkdir -p $(CHECKS_OUT)/budgets
	sed 's|^\(     - \)680 / 30$$|\1200 / 30|' doc/budgets.rst > $(CHECKS_OUT)/budgets/budgets_case.rst
	! $(FLAT_DIRS) FLAT_MODE=func FLAT_CORNER=SS BUDGET_DOC=$(CHECKS_OUT)/budgets/budgets_case.rst \
	  $(FLAT_STA) scripts/port_budgets.tcl > $(CHECKS_OUT)/budgets/case.log 2>&1
	grep -E "^BUDGET SS u_bank[0-3] dsp_\* in +max .* of +200," $(CHECKS_OUT)/budgets/case.log
	test $$(grep -cE "^FAIL u_bank[0-3] dsp_\* in misses its budget at SS" $(CHECKS_OUT)/budgets/case.log) -eq 4

sensor-timing:
	@mkdir -p $(CHECKS_OUT)/sensor
	@status=0; for corner in SS FF; do \
	  $(FLAT_DIRS) FLAT_MODE=func FLAT_CORNER=$$corner SENSOR_SETUP_PS=$(SENSOR_SETUP_PS) SENSOR_HOLD_PS=$(SENSOR_HOLD_PS) \
	    $(FLAT_STA) scripts/sensor_timing.tcl > $(CHECKS_OUT)/sensor/$$corner.log 2>&1 || status=1; \
	  grep -E "^(SENSOR|FAIL|PASS)" $(CHECKS_OUT)/sensor/$$corner.log; \
	done; exit $$status

# The case's Liberty asks 1.1 ns of setup at every control pin, more than the clock period.
sensor-timing-fails:
	@mkdir -p $(CHECKS_OUT)/sensor
	sed 's/"0.090, 0.090"/"1.100, 1.100"/g' views/droop_sensor_ss.lib > $(CHECKS_OUT)/sensor/droop_sensor_case.lib
	! $(FLAT_DIRS) FLAT_MODE=func FLAT_CORNER=SS FLAT_SENSOR_LIB=$(CHECKS_OUT)/sensor/droop_sensor_case.lib \
	  SENSOR_SETUP_PS=$(SENSOR_SETUP_PS) SENSOR_HOLD_PS=$(SENSOR_HOLD_PS) \
	  $(FLAT_STA) scripts/sensor_timing.tcl > $(CHECKS_OUT)/sensor/case.log 2>&1
	grep -q "^FAIL SS u_sensor/enable: library setup of 1100.0 ps" $(CHECKS_OUT)/sensor/case.log
	grep -E "^FAIL SS u_sensor/(enable|trim|read_strobe) misses setup" $(CHECKS_OUT)/sensor/case.log

utilization:
	@mkdir -p $(CHECKS_OUT)
	$(FINAL_DBS) $(CHECKS_OPENROAD) scripts/utilization.tcl > $(CHECKS_OUT)/utilization.log 2>&1; status=$$?; \
	  grep -E "^(UTILIZATION|AREA|FAIL)" $(CHECKS_OUT)/utilization.log; exit $$status

# The top's floorplan database has its macros placed and its standard cells not yet.
utilization-fails:
	@mkdir -p $(CHECKS_OUT)
	! $(FINAL_DBS) FINAL_TOP_DB=$(TOP_BUILD)/floorplan.odb $(CHECKS_OPENROAD) scripts/utilization.tcl \
	  > $(CHECKS_OUT)/utilization_fails.log 2>&1
	grep -E "^FAIL veq_top: [0-9]+ instances not placed" $(CHECKS_OUT)/utilization_fails.log

vt-share:
	@mkdir -p $(CHECKS_OUT)
	$(FINAL_DBS) $(CHECKS_OPENROAD) scripts/vt_share.tcl > $(CHECKS_OUT)/vt_share.log 2>&1; status=$$?; \
	  grep -E "^(CELLS|COPIES|VT_SHARE|FAIL|PASS)" $(CHECKS_OUT)/vt_share.log; exit $$status

vt-share-fails:
	@mkdir -p $(CHECKS_OUT)
	CASE_DB=$(FINAL_BANK_DB) CASE_OUT=$(CHECKS_OUT)/vt_share_case.odb $(CHECKS_OPENROAD) tests/cases/vt_share_bank_slvt.tcl \
	  > $(CHECKS_OUT)/vt_share_case.log 2>&1
	! $(FINAL_DBS) FINAL_BANK_DB=$(CHECKS_OUT)/vt_share_case.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl \
	  > $(CHECKS_OUT)/vt_share_fails.log 2>&1
	grep "^FAIL SLVT share above" $(CHECKS_OUT)/vt_share_fails.log

keepout:
	@mkdir -p $(CHECKS_OUT)
	KEEPOUT_DB=$(FINAL_TOP_DB) $(CHECKS_OPENROAD) scripts/keepout.tcl > $(CHECKS_OUT)/keepout.log 2>&1; status=$$?; \
	  grep -E "^(SENSOR|KEEPOUT|FAIL|PASS)" $(CHECKS_OUT)/keepout.log; exit $$status

keepout-fails:
	@mkdir -p $(CHECKS_OUT)
	CASE_DB=$(FINAL_TOP_DB) CASE_OUT=$(CHECKS_OUT)/keepout_case.odb $(CHECKS_OPENROAD) tests/cases/keepout_intrusion.tcl \
	  > $(CHECKS_OUT)/keepout_case.log 2>&1
	! KEEPOUT_DB=$(CHECKS_OUT)/keepout_case.odb $(CHECKS_OPENROAD) scripts/keepout.tcl > $(CHECKS_OUT)/keepout_fails.log 2>&1
	grep "^FAIL cells in the ring" $(CHECKS_OUT)/keepout_fails.log
	grep "^FAIL shapes in the ring: VDD M3" $(CHECKS_OUT)/keepout_fails.log

# PARTITION ABSTRACTS
# Each abstract is checked against the database that it was written from.
ABSTRACT_CHECK = $(CHECKS_OPENROAD) scripts/check_abstract.tcl

.PHONY: check-abstracts check-abstracts-fails

check-abstracts:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	ABSTRACT_DB=$(BANK_PLACED_DB) ABSTRACT_LEF=$(TOP_ABSTRACTS)/veq_bank.lef $(ABSTRACT_CHECK) \
	  > $(CHECKS_OUT)/abstract_veq_bank.log 2>&1 || status=1; \
	ABSTRACT_DB=$(RING_PLACED_DB) ABSTRACT_LEF=$(TOP_ABSTRACTS)/veq_ring.lef $(ABSTRACT_CHECK) \
	  > $(CHECKS_OUT)/abstract_veq_ring.log 2>&1 || status=1; \
	grep -hE "^(ABSTRACT|SHAPES|PINS|FAIL|PASS)" $(CHECKS_OUT)/abstract_veq_bank.log $(CHECKS_OUT)/abstract_veq_ring.log; \
	exit $$status

# The first case drops the bank's M4 obstruction, which uncovers its SRAMs at the edge, and lays an M5 strip
# across the mouths of the pins between 30 and 40 um.
check-abstracts-fails:
	@mkdir -p $(CHECKS_OUT)/abstract_case
	awk '/^  OBS/ { obstruction = 1 } \
	  obstruction && /^    LAYER M4 ;/ { skip = 1; next } \
	  skip && /^     RECT/ { next } \
	  { skip = 0; print } \
	  obstruction && /^    LAYER M5 ;/ { print "     RECT  30.000 -0.020 40.000 0.100 ;" }' \
	  $(TOP_ABSTRACTS)/veq_bank.lef > $(CHECKS_OUT)/abstract_case/veq_bank.lef
	! ABSTRACT_DB=$(BANK_PLACED_DB) ABSTRACT_LEF=$(CHECKS_OUT)/abstract_case/veq_bank.lef $(ABSTRACT_CHECK) \
	  > $(CHECKS_OUT)/abstract_fails.log 2>&1
	grep -E "^FAIL veq_bank M4: [0-9]+ shapes outside the obstruction and the pins" $(CHECKS_OUT)/abstract_fails.log
	grep -m 3 -E "^FAIL pin \S+ on M5 at 3[0-9]\.[0-9]+ 0\.000 .* no opening to the south edge" $(CHECKS_OUT)/abstract_fails.log
	@# The second case lays an obstruction of minimum width with its DESIGNRULEWIDTH 0.012 um beside the first pin
	@# on the south edge, half the spacing that the check asks of such an obstruction.
	pin=$$(awk '/^  PIN / { name = $$2 } /^      LAYER M5 ;/ { m5 = 1; next } \
	  m5 && /^        RECT/ && $$3 == 0 { printf "%s %.3f 0 %.3f %s\n", name, $$2 - 0.036, $$2 - 0.012, $$5; exit } \
	  { m5 = 0 }' $(TOP_ABSTRACTS)/veq_bank.lef); \
	set -- $$pin; [ $$# -eq 5 ] || { echo "no M5 pin on the south edge of the bank abstract"; exit 1; }; \
	awk -v rect="$$2 $$3 $$4 $$5" '{ print } /^  OBS/ { print "    LAYER M5 DESIGNRULEWIDTH 0.024 ;"; \
	  print "     RECT  " rect " ;" }' $(TOP_ABSTRACTS)/veq_bank.lef > $(CHECKS_OUT)/abstract_case/veq_bank_narrow.lef; \
	! ABSTRACT_DB=$(BANK_PLACED_DB) ABSTRACT_LEF=$(CHECKS_OUT)/abstract_case/veq_bank_narrow.lef $(ABSTRACT_CHECK) \
	  > $(CHECKS_OUT)/abstract_narrow_fails.log 2>&1 && \
	grep -E "^FAIL pin $$(echo $$1 | sed 's/[][]/\\&/g') on M5 at .* no opening to the south edge" \
	  $(CHECKS_OUT)/abstract_narrow_fails.log

# CLOCK ROUTES
# Each clock net's routed length against its pin-spanning estimate, in both routed partitions and the top. The
# -fails twin holds the bank to a ratio of 1.0, which a tree's nets, routed in Manhattan steps, never meet.
CLOCK_ROUTE_RUN = $(CHECKS_OPENROAD) scripts/clock_routes.tcl

.PHONY: clock-routes clock-routes-fails

clock-routes:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for level in veq_bank:build/flow/results/asap7/veq_bank/base/6_final.odb \
	  veq_ring:build/flow/results/asap7/veq_ring/base/6_final.odb veq_top:$(TOP_BUILD)/final.odb; do \
	  name=$${level%%:*}; db=$${level#*:}; \
	  CLOCK_DB=$$db $(CLOCK_ROUTE_RUN) > $(CHECKS_OUT)/clock_routes_$$name.log 2>&1 || status=1; \
	  echo "== $$name $$db"; grep -E "^(CLOCK NETS|FAIL|PASS)" $(CHECKS_OUT)/clock_routes_$$name.log || status=1; \
	done; \
	exit $$status

clock-routes-fails:
	@mkdir -p $(CHECKS_OUT)
	! CLOCK_DB=build/flow/results/asap7/veq_bank/base/6_final.odb CLOCK_DETOUR_MAX=1.0 $(CLOCK_ROUTE_RUN) \
	  > $(CHECKS_OUT)/clock_routes_fails.log 2>&1
	grep -q "^FAIL .* clock nets detoured beyond 1.0" $(CHECKS_OUT)/clock_routes_fails.log
