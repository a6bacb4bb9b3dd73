# FULL SIGN-OFF
# A build step whose input step failed is not run and counts as failed, while every sign-off run and check runs
# regardless. Each step's time goes to build/signoff/make_signoff_times.txt, and make fails at the end when any
# step failed.

SIGNOFF_OUT   := build/signoff
SIGNOFF_STEPS := $(SIGNOFF_OUT)/make
SIGNOFF_TIMES := $(SIGNOFF_OUT)/make_signoff_times.txt
SIGNOFF_JOBS  ?= 2
SIGNOFF_CORES ?= 4
# --record writes each level's figures to runs/signoff.csv, once they have settled.
SIGNOFF_RECORD ?=
SIGNOFF_MAKE   = $(MAKE) --no-print-directory -j1

# The top is built on the partitions' final databases and parasitics, and the checks read the final databases.
SIGNOFF_TOP_VARS = TOP_ON=routed
SIGNOFF_CHECK_VARS = TOP_ON=routed SCAN_BANK_DB=build/flow/results/asap7/veq_bank/base/6_final.odb \
  SCAN_RING_DB=build/flow/results/asap7/veq_ring/base/6_final.odb SCAN_TOP_DB=build/flow/veq_top/final.odb

# The project's own checks by target name. One whose target does not exist yet fails as its step.
SIGNOFF_CHECKS ?= scan-shift xcheck top-clock-latency flat-timing port-budgets sensor-timing utilization vt-share keepout \
  vdd-sns-stack sensor-views check-abstracts clock-routes

SIGNOFF_LEVELS := veq_bank veq_ring veq_top
TOP_STAGES     := abstracts synth floorplan place cts route final views
SIGNOFF_DONE    = $(addprefix $(SIGNOFF_STEPS)/,$(addsuffix .done,veq_bank veq_ring $(addprefix top-,$(TOP_STAGES)) \
  $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix check-,$(SIGNOFF_CHECKS))))

# $(1) step, $(2) command, $(3) steps that must have passed for it to run
signoff_step = start=$$(date +%s); missing=; note=; \
  for step in $(3); do [ -f $(SIGNOFF_STEPS)/$$step.ok ] || missing="$$missing $$step"; done; \
  if [ -n "$$missing" ]; then result=FAIL; note=", not run since$$missing failed"; \
  elif ( $(2) ) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then result=PASS; touch $(SIGNOFF_STEPS)/$(1).ok; \
  else result=FAIL; tail -n 5 $(SIGNOFF_STEPS)/$(1).log | sed 's/^/  /'; fi; \
  line="signoff: $(1) $$result in $$(( $$(date +%s) - start )) s$$note"; \
  echo "$$line"; echo "$$line" >> $(SIGNOFF_TIMES); touch $@

.PHONY: signoff signoff-steps
signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_TIMES)
	@mkdir -p $(SIGNOFF_STEPS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps; \
	echo "signoff: $$(( $$(date +%s) - start )) s in all" | tee -a $(SIGNOFF_TIMES); \
	failed=; \
	for step in $(patsubst $(SIGNOFF_STEPS)/%.done,%,$(SIGNOFF_DONE)); do \
	  [ -f $(SIGNOFF_STEPS)/$$step.ok ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" | tee -a $(SIGNOFF_TIMES); exit 1; fi

signoff-steps: $(SIGNOFF_DONE)

# PARTITIONS
# Each goes through its own flow to GDS, parasitics and views from the routed database.
$(SIGNOFF_STEPS)/veq_bank.done:
	@$(call signoff_step,veq_bank,$(SIGNOFF_MAKE) veq_bank-abstract)

$(SIGNOFF_STEPS)/veq_ring.done:
	@$(call signoff_step,veq_ring,$(SIGNOFF_MAKE) veq_ring-abstract)

# TOP
# One step a stage, from the abstracts of the routed partitions to the hand-off views.
$(SIGNOFF_STEPS)/top-abstracts.done: $(SIGNOFF_STEPS)/veq_bank.done $(SIGNOFF_STEPS)/veq_ring.done
	@$(call signoff_step,top-abstracts,$(SIGNOFF_MAKE) $(SIGNOFF_TOP_VARS) top-abstracts,veq_bank veq_ring)

# $(1) stage, $(2) stage before it
define top_step
$(SIGNOFF_STEPS)/top-$(1).done: $(SIGNOFF_STEPS)/top-$(2).done
	@$$(call signoff_step,top-$(1),$$(SIGNOFF_MAKE) $$(SIGNOFF_TOP_VARS) top-$(1),top-$(2))
endef
$(eval $(call top_step,synth,abstracts))
$(eval $(call top_step,floorplan,synth))
$(eval $(call top_step,place,floorplan))
$(eval $(call top_step,cts,place))
$(eval $(call top_step,route,cts))
$(eval $(call top_step,final,route))
$(eval $(call top_step,views,final))

# SIGN-OFF RUNS
# A level passes on SIGNOFF PASS alone. The top runs last, since its levels check reads the partitions' runs.
signoff_verdict = python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
  print("verdict", verdict); sys.exit(verdict != "PASS")' $(SIGNOFF_OUT)/$(1)/report.json

$(SIGNOFF_STEPS)/signoff-veq_bank.done: $(SIGNOFF_STEPS)/veq_bank.done
$(SIGNOFF_STEPS)/signoff-veq_ring.done: $(SIGNOFF_STEPS)/veq_ring.done
$(SIGNOFF_STEPS)/signoff-veq_top.done: $(SIGNOFF_STEPS)/top-views.done $(SIGNOFF_STEPS)/signoff-veq_bank.done \
  $(SIGNOFF_STEPS)/signoff-veq_ring.done
$(SIGNOFF_STEPS)/signoff-%.done:
	@$(call signoff_step,signoff-$*,signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$*; \
	  $(call signoff_verdict,$*))

# OWN CHECKS
# After the top's sign-off run, whose netlists and parasitics the flat timing reads.
$(SIGNOFF_STEPS)/check-%.done: $(SIGNOFF_STEPS)/signoff-veq_top.done
	@$(call signoff_step,check-$*,$(SIGNOFF_MAKE) $(SIGNOFF_CHECK_VARS) $*)
