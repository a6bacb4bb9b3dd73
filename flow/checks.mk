# SCAN SHIFT AND FOUR-STATE CHECKS
# scan-shift flushes a pattern through every chain of each level's placed netlist, and xcheck runs the top's
# RTL in Icarus after reset. Each -fails target runs its check on a bad case from tests/cases and passes only
# when the check fails on it for the reason that the case plants.

CHECKS_OUT     ?= build/checks
CHECKS_THREADS ?= 2
SCAN_BANK_DB   ?= build/flow/results/asap7/veq_bank/base/3_place.odb
SCAN_RING_DB   ?= build/flow/results/asap7/veq_ring/base/3_place.odb
SCAN_TOP_DB    ?= $(firstword $(wildcard $(addprefix build/flow/veq_top/,route.odb cts.odb routed_global.odb)) \
  build/flow/veq_top/placed.odb)
SCAN_RUN        = SCAN_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails

# The top's chains 4 to 15 pass through the partitions, whose own runs cover them.
scan-shift:
	@status=0; \
	$(SCAN_RUN) $(SCAN_BANK_DB) 2 $(CHECKS_OUT)/scan_veq_bank || status=1; \
	$(SCAN_RUN) $(SCAN_RING_DB) 4 $(CHECKS_OUT)/scan_veq_ring || status=1; \
	$(SCAN_RUN) $(SCAN_TOP_DB) 4 $(CHECKS_OUT)/scan_veq_top || status=1; \
	exit $$status

# The case exchanges the chain inputs of two bank flops, so that each chain leaves by the other's port.
scan-shift-fails:
	@mkdir -p $(CHECKS_OUT)
	! $(SCAN_RUN) $(SCAN_BANK_DB) 2 $(CHECKS_OUT)/scan_veq_bank_case tests/cases/scan_shift_swapped_links.txt \
	  > $(CHECKS_OUT)/scan_shift_fails.log 2>&1
	grep -E "^FAIL veq_bank chain [01]:" $(CHECKS_OUT)/scan_shift_fails.log
	grep -q "^FAIL veq_bank chain 0: .*ends at scan_out\[1\].*shows scan_in\[1\]" $(CHECKS_OUT)/scan_shift_fails.log
	grep -q "^FAIL veq_bank chain 1: .*ends at scan_out\[0\].*shows scan_in\[0\]" $(CHECKS_OUT)/scan_shift_fails.log

xcheck:
	scripts/xcheck.sh $(CHECKS_OUT)/xcheck

# The case drops the reset of the response output register, which must then show rsp_valid as X.
xcheck-fails:
	@mkdir -p $(CHECKS_OUT)
	! scripts/xcheck.sh $(CHECKS_OUT)/xcheck_case tests/cases/xcheck_rsp_valid_unreset.patch \
	  > $(CHECKS_OUT)/xcheck_fails.log 2>&1
	grep -q "^XCHECK rsp_valid is x" $(CHECKS_OUT)/xcheck_fails.log
	grep "^XCHECK FAIL" $(CHECKS_OUT)/xcheck_fails.log
