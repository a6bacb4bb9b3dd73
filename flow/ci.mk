# CONTINUOUS INTEGRATION
# make test runs the parts below side by side and fails when any part fails. Each part writes
# build/ci/PART.log, prints one line with its verdict and time, and leaves build/ci/PART.ok
# when it passes, which is what a later part waits for.

CI_OUT        := build/ci
CI_LEVELS     := veq_bank veq_ring veq_top
CI_JOBS       ?= 5
CI_CORES      ?= 2
CI_TOP_CORES  ?= 4
CI_CHECKS     := lock,design,bench,mutants,coverage
CI_CORES_veq_bank := $(CI_CORES)
CI_CORES_veq_ring := $(CI_CORES)
CI_CORES_veq_top  := $(CI_TOP_CORES)

# Every flow step runs in a make of its own with one job, because the ORFS targets of a stage
# must run in order. Its tools use CI_CORES threads, so that CI_JOBS parts stay within 12.
CI_MAKE = $(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_CORES) TOP_THREADS=$(CI_CORES)

CI_BANK_PLACED := build/flow/veq_bank/placed.odb
CI_RING_PLACED := build/flow/results/asap7/veq_ring/base/3_place.odb
CI_TOP_NETLIST := build/flow/veq_top/synth.v

# $(1) part, $(2) command
ci_run = start=$$(date +%s); \
  if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  line="ci: $(1) $$result in $$(( $$(date +%s) - start )) s"; \
  echo "$$line"; echo "$$line" >> $(CI_OUT)/times.txt; \
  if [ $$result = FAIL ]; then tail -n 25 $(CI_OUT)/$(1).log | sed 's/^/  /'; exit 1; fi; \
  touch $(CI_OUT)/$(1).ok

# The longest chains first: mutants of the top, and the flows that lead to the top's synthesis.
CI_PARTS := function-veq_top flow ring-synth function-veq_bank function-veq_ring bank-place ring-place \
  top-synth top-place bank-views ring-views $(addprefix early-,$(CI_LEVELS)) floorplan-veq_bank floorplan-veq_top \
  floorplan-fails-veq_top

.PHONY: test ci-parts
test:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-parts; status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	for part in $(CI_PARTS); do [ -f $(CI_OUT)/$$part.ok ] || echo "ci: $$part did not pass"; done; \
	exit $$status

ci-parts: $(foreach part,$(CI_PARTS),$(CI_OUT)/$(part).ok)

# FUNCTION
# Lock, design, bench, mutants and coverage of each level from the sources alone.
$(CI_OUT)/function-%.ok:
	@$(call ci_run,function-$*,signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_CORES_$*) \
	  --out build/signoff/ci_$*/function)

# PARTITION FLOWS
# The bank through global placement with the checks that fail a landing, then the rest of
# placement for the abstracts that the top's synthesis reads.
$(CI_OUT)/flow.ok:
	@$(call ci_run,flow,$(CI_MAKE) ci-flow)

$(CI_OUT)/bank-place.ok: $(CI_OUT)/flow.ok
	@$(call ci_run,bank-place,$(CI_MAKE) veq_bank-place)

$(CI_OUT)/ring-synth.ok:
	@$(call ci_run,ring-synth,$(CI_MAKE) veq_ring-synth)

$(CI_OUT)/ring-place.ok: $(CI_OUT)/ring-synth.ok
	@$(call ci_run,ring-place,$(CI_MAKE) veq_ring-place)

# LEF and Liberty of the placed partitions, so that the top's early check times the paths into them
$(CI_OUT)/bank-views.ok: $(CI_OUT)/bank-place.ok
	@$(call ci_run,bank-views,$(CI_MAKE) veq_bank-abstract-placed)

$(CI_OUT)/ring-views.ok: $(CI_OUT)/ring-place.ok
	@$(call ci_run,ring-views,$(CI_MAKE) veq_ring-abstract-placed)

# TOP FLOW
$(CI_OUT)/top-synth.ok: $(CI_OUT)/bank-place.ok $(CI_OUT)/ring-place.ok
	@$(call ci_run,top-synth,$(CI_MAKE) top-synth)

$(CI_OUT)/top-place.ok: $(CI_OUT)/top-synth.ok
	@$(call ci_run,top-place,$(CI_MAKE) top-place)

# EARLY SIGN-OFF
# Constraints and taps of both partitions on their placed databases, and constraints of the top
# on its synthesized netlist with the partitions' views. The ring writer's shift-mode SDC names
# the SE pins of the scan flops, which the flow swaps in only at the floorplan.
$(CI_OUT)/early-veq_bank.ok: $(CI_OUT)/flow.ok
	@$(call ci_run,early-veq_bank,signoff run signoff/veq_bank.toml --early $(CI_BANK_PLACED) -j $(CI_CORES) \
	  --out build/signoff/ci_veq_bank/early)

$(CI_OUT)/early-veq_ring.ok: $(CI_OUT)/ring-place.ok
	@$(call ci_run,early-veq_ring,signoff run signoff/veq_ring.toml --early $(CI_RING_PLACED) -j $(CI_CORES) \
	  --out build/signoff/ci_veq_ring/early)

$(CI_OUT)/early-veq_top.ok: $(CI_OUT)/top-synth.ok $(CI_OUT)/bank-views.ok $(CI_OUT)/ring-views.ok
	@$(call ci_run,early-veq_top,signoff run signoff/veq_top.toml --early $(CI_TOP_NETLIST) -j $(CI_CORES) \
	  --out build/signoff/ci_veq_top/early)

# FLOORPLAN AND SCAN TARGETS
# The bank's placed database, then the top's database with the flow settings and with the
# settings of tests/cases, on which the check must fail.
$(CI_OUT)/floorplan-veq_bank.ok: $(CI_OUT)/flow.ok
	@$(call ci_run,floorplan-veq_bank,CHECK_LEVEL=veq_bank CHECK_DB=$(CI_BANK_PLACED) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl)

$(CI_OUT)/floorplan-veq_top.ok: $(CI_OUT)/top-place.ok
	@$(call ci_run,floorplan-veq_top,$(CI_MAKE) check-floorplan)

$(CI_OUT)/floorplan-fails-veq_top.ok: $(CI_OUT)/top-place.ok
	@$(call ci_run,floorplan-fails-veq_top,$(CI_MAKE) check-floorplan-fails)
