# TESTBENCH CHECKS ON PLANTED FAULTS
# bench-fails builds the top-level testbench with Verilator on a copy of the RTL that a case from tests/cases
# patches with one design fault, runs one test, and passes only when the first failure that the run reports is
# the message of the check that the fault is planted for. The RTL's assertions are left out of the build, so
# that the testbench's own checks alone judge each run. The runs take seconds, so the generated C++ is compiled
# without optimization. The cases run one after the other, each build on BENCH_THREADS cores.

BENCH_OUT     ?= build/bench_fails
BENCH_THREADS ?= 2
BENCH_DESIGN   = python3 -c 'import json; design = json.load(open("designs/veq_top.json")); print($(1))'
BENCH_RTL      = $(filter-out rtl/top/droop_sensor.sv,$(shell $(call BENCH_DESIGN," ".join(design["files"]))))
BENCH_TB       = $(shell $(call BENCH_DESIGN," ".join(design["bench"]["files"])))
BENCH_PERIOD   = $(shell $(call BENCH_DESIGN,design["clocks"][0]["period_ns"]))

# $(1) case, $(2) test, $(3) expected first failure (an extended regular expression without commas)
define bench_case
.PHONY: bench-fails-$(1)
bench-fails-$(1):
	@rm -rf $(BENCH_OUT)/$(1)
	@mkdir -p $(BENCH_OUT)/$(1)
	@start=$$$$(date +%s); \
	cp --parents $$(BENCH_RTL) $(BENCH_OUT)/$(1) && \
	patch -d $(BENCH_OUT)/$(1) -p1 --no-backup-if-mismatch < tests/cases/bench_$(1).patch > $(BENCH_OUT)/$(1)/patch.log \
	  || { cat $(BENCH_OUT)/$(1)/patch.log; echo "FAIL tests/cases/bench_$(1).patch does not apply"; exit 1; }; \
	verilator --binary --timing --no-assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module veq_tb -Mdir $(BENCH_OUT)/$(1)/obj \
	  models/ICGx1_ASAP7_75t_R.v $$(BENCH_TB) $$(addprefix $(BENCH_OUT)/$(1)/,$$(BENCH_RTL)) \
	  > $(BENCH_OUT)/$(1)/verilator.log 2>&1 \
	  || { tail -n 20 $(BENCH_OUT)/$(1)/verilator.log; echo "FAIL Verilator build in $(BENCH_OUT)/$(1)"; exit 1; }; \
	timeout 300 $(BENCH_OUT)/$(1)/obj/Vveq_tb +test=$(2) +period_ns=$$(BENCH_PERIOD) > $(BENCH_OUT)/$(1)/sim.log 2>&1 \
	  || { tail -n 5 $(BENCH_OUT)/$(1)/sim.log; echo "FAIL run of $(1) did not finish"; exit 1; }; \
	grep -q "^BENCH FAIL: [0-9]* errors" $(BENCH_OUT)/$(1)/sim.log \
	  || { tail -n 5 $(BENCH_OUT)/$(1)/sim.log; echo "FAIL $(1): test=$(2) did not fail"; exit 1; }; \
	first=$$$$(grep -m 1 "^BENCH FAIL cycle" $(BENCH_OUT)/$(1)/sim.log); \
	echo "$$$$first" | grep -qE "^BENCH FAIL cycle [0-9]+: $(3)" \
	  || { echo "$$$$first"; echo "FAIL $(1): test=$(2) failed first on another check"; exit 1; }; \
	echo "bench-fails $(1) in $$$$(( $$$$(date +%s) - start )) s, test=$(2): $$$$first"
endef

# CASES
# sync_ready_kept: a sync table entry keeps the ready bit of the marker that held it before, so a new marker
# completes at once (sync order).
# aw_valid_dropped: the output register of the AW and sync ports reloads its valid while the far end's ready is
# low, so a valid falls before its handshake (valid and payload hold).
# w_data_overwritten: the clock enable of the W output register leaves out wready, so the next beat overwrites
# one that waits (valid and payload hold).
# response_duplicated: the response FIFO gives a push priority over a pop in the same cycle, so its fill counts
# one entry too many and a stale word leaves as an extra response (response accounting).
# response_dropped: the same FIFO gives the pop priority, so a response stays behind (response accounting).
# write_cap_overrun: the count of writes awaiting a response gives a response priority over an AW beat in the
# same cycle, so that beat is never counted and 65 writes wait (response accounting against the write cap).
# msi_fence_removed: the MSI table's head waits for its count alone, without the fence of its ID (MSI order).
# record_timer_removed: a written record no longer raises the MSI of a timer at its limit, so a timer MSI that a
# full table deferred waits for the queue's next visit (timer MSI raised by the next record).
BENCH_CASES = sync_ready_kept aw_valid_dropped w_data_overwritten response_duplicated response_dropped \
  write_cap_overrun msi_fence_removed record_timer_removed

$(eval $(call bench_case,sync_ready_kept,sync,sync of queue [0-9]+ completed with [0-9]+ of [0-9]+ earlier record writes answered))
$(eval $(call bench_case,aw_valid_dropped,backpressure,AW changed or dropped before awready))
$(eval $(call bench_case,w_data_overwritten,backpressure,W changed or dropped before wready))
$(eval $(call bench_case,response_duplicated,table,unexpected response [0-9a-f]+))
$(eval $(call bench_case,response_dropped,config,.* [1-9][0-9]* responses. [0-9]+ records))
$(eval $(call bench_case,write_cap_overrun,sync,[0-9]+ writes wait for their response))
$(eval $(call bench_case,msi_fence_removed,ordering,MSI of queue [0-9]+ issued before the response of an earlier MSI of ID [0-9]+))
$(eval $(call bench_case,record_timer_removed,deferred_timer,timer MSI of queue [0-9]+ not raised by the next record))

.PHONY: bench-fails
bench-fails:
	@start=$$(date +%s); status=0; \
	for name in $(BENCH_CASES); do $(MAKE) --no-print-directory bench-fails-$$name || status=1; done; \
	echo "bench-fails: $$(( $$(date +%s) - start )) s in all"; exit $$status
