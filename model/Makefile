BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 600
RUMUR ?= rumur
CC ?= cc

RUMUR_FLAGS = --deadlock-detection stuck --pack-state off --threads $(THREADS)
CFLAGS = -O2 -mcx16

MODELS = ordering ordering_shared ring_pipeline

# The shared run is the ordering model with both queues on one AXI ID.
SHARED_EDIT = s/IDS: 2; /IDS: 1; /
source = $(if $(filter ordering_shared,$(1)),$(BUILD)/ordering_shared.m,$(1).m)

# WRONG RULES FOR make bad
# Each entry names the model and the constant that it flips.
BAD = msi_not_counted narrow_counts retire_before_aw msi_ignores_streams \
      msi_due_dropped records_wait_for_msi no_msi_fence fence_by_queue \
      sync_counts_queue forward_producer_only no_r3_to_r1 capture_before_r3 \
      short_hold

msi_not_counted_MODEL = ordering
msi_not_counted_EDIT = s/MSI_ADVANCES_ISSUED: true/MSI_ADVANCES_ISSUED: false/
narrow_counts_MODEL = ordering
narrow_counts_EDIT = s/COUNT_MODULUS: 16;/COUNT_MODULUS: 8;/
retire_before_aw_MODEL = ordering
retire_before_aw_EDIT = s/RETIRE_AFTER_AW_AND_W: true/RETIRE_AFTER_AW_AND_W: false/
msi_ignores_streams_MODEL = ordering
msi_ignores_streams_EDIT = s/MSI_WAITS_FOR_STREAMS: true/MSI_WAITS_FOR_STREAMS: false/
msi_due_dropped_MODEL = ordering
msi_due_dropped_EDIT = s/MSI_DUE_KEEPS_COUNT: true/MSI_DUE_KEEPS_COUNT: false/
records_wait_for_msi_MODEL = ordering
records_wait_for_msi_EDIT = s/RECORDS_PASS_WAITING_MSI: true/RECORDS_PASS_WAITING_MSI: false/
no_msi_fence_MODEL = ordering
no_msi_fence_EDIT = s/MSI_FENCE: true/MSI_FENCE: false/
fence_by_queue_MODEL = ordering_shared
fence_by_queue_EDIT = s/FENCE_BY_ID: true/FENCE_BY_ID: false/
sync_counts_queue_MODEL = ordering_shared
sync_counts_queue_EDIT = s/SYNC_COUNTS_ID: true/SYNC_COUNTS_ID: false/
forward_producer_only_MODEL = ring_pipeline
forward_producer_only_EDIT = s/FORWARD_WHOLE_WORD: true/FORWARD_WHOLE_WORD: false/
no_r3_to_r1_MODEL = ring_pipeline
no_r3_to_r1_EDIT = s/FORWARD_R3_TO_R1: true/FORWARD_R3_TO_R1: false/
capture_before_r3_MODEL = ring_pipeline
capture_before_r3_EDIT = s/CAPTURE_AT_R3: true/CAPTURE_AT_R3: false/
short_hold_MODEL = ring_pipeline
short_hold_EDIT = s/UPDATE_HOLD: 3;/UPDATE_HOLD: 2;/

.PHONY: all bad clean $(MODELS:%=run-%)
.SECONDARY:

all: $(MODELS:%=run-%)

# NORMAL RUNS
$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/ordering_shared.m: ordering.m
	mkdir -p $(BUILD)
	sed -e '$(SHARED_EDIT)' $< > $@
	@if cmp -s $@ $<; then echo "edit for the shared run changed nothing"; rm -f $@; exit 1; fi

$(BUILD)/ordering_shared.c: $(BUILD)/ordering_shared.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS:%=run-%): run-%: $(BUILD)/%.bin
	@echo "model $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  tail -n 60 $(BUILD)/$*.log; echo "model $* FAILED (exit $$status)"; exit 1; \
	fi
	@grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1

# WRONG RULES
# The target fails by design: exit 1 when every wrong rule was caught, exit 2 when one was not.
$(BUILD)/bad/%.m: ordering.m ring_pipeline.m $(BUILD)/ordering_shared.m
	mkdir -p $(BUILD)/bad
	sed -e '$($*_EDIT)' $(call source,$($*_MODEL)) > $@
	@if cmp -s $@ $(call source,$($*_MODEL)); then echo "edit $* changed nothing"; rm -f $@; exit 1; fi

$(BUILD)/bad/%.c: $(BUILD)/bad/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

bad: $(BAD:%=$(BUILD)/bad/%.bin)
	@missed=0; for name in $(BAD); do \
	  status=0; timeout $(TIME_LIMIT) $(BUILD)/bad/$$name.bin > $(BUILD)/bad/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $(BUILD)/bad/$$name.log; then \
	    echo "$$name: caught:$$(grep -m1 -A2 'error trace for the error' $(BUILD)/bad/$$name.log | tail -n 1 | sed 's/.*: //')"; \
	  else \
	    echo "$$name: NOT CAUGHT (exit $$status)"; missed=1; \
	  fi; \
	done; \
	if [ $$missed -ne 0 ]; then exit 2; fi; \
	echo "every wrong rule was caught, so this target fails as intended"; exit 1

clean:
	rm -rf $(BUILD)
