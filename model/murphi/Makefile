RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off --set-capacity 536870912
CFLAGS := -O2 -mcx16

MODELS := ordering_protocol ordering_pipeline

# each variant switches one rule of the design off and must fail on a matching check
# (an extended regular expression, because the search on three threads may find any of them)
VARIANTS := \
	ordering_protocol.DROP_STALE_FILLS \
	ordering_protocol.MATCH_BEFORE_VICTIM \
	ordering_protocol.ACK_AFTER_WAIT_MASK \
	ordering_protocol.NO_WAIT_ON_STALE_WALK \
	ordering_protocol.REPLAY_FROM_TRACKER \
	ordering_protocol.STALE_CHECK_AT_ACCEPTANCE \
	ordering_protocol.ITE_DONE_AFTER_OWN_DT_FILL \
	ordering_protocol.JOIN_CHECKED_AT_ACT \
	ordering_protocol.SWEEP_ON_FAILED_READ \
	ordering_pipeline.SET_UPDATE_UNSPLIT \
	ordering_pipeline.QUEUE_HELD_FOR_COMMAND

expect.ordering_protocol.DROP_STALE_FILLS := fill after its invalidation|acknowledge with an invalidated
expect.ordering_protocol.MATCH_BEFORE_VICTIM := one valid (translation|device-table) way
expect.ordering_protocol.ACK_AFTER_WAIT_MASK := acknowledge while
expect.ordering_protocol.NO_WAIT_ON_STALE_WALK := acknowledge while
expect.ordering_protocol.REPLAY_FROM_TRACKER := every command is acknowledged" violated
expect.ordering_protocol.STALE_CHECK_AT_ACCEPTANCE := fill after its invalidation|acknowledge with an invalidated
expect.ordering_protocol.ITE_DONE_AFTER_OWN_DT_FILL := invalidated device-table fill queued|stale device-table fill after
expect.ordering_protocol.JOIN_CHECKED_AT_ACT := acknowledge while a translation holds|every command is acknowledged" violated
expect.ordering_protocol.SWEEP_ON_FAILED_READ := acknowledge with an invalidated translation way
expect.ordering_pipeline.SET_UPDATE_UNSPLIT := written back after its invalidation|acknowledge with an invalidated device-table way
expect.ordering_pipeline.QUEUE_HELD_FOR_COMMAND := acknowledge while a translation holds

MODEL_LOGS := $(MODELS:%=$(BUILD)/%.log)
VARIANT_LOGS := $(VARIANTS:%=$(BUILD)/%.log)

.PHONY: all models variants clean

all: models variants
	@for log in $(MODEL_LOGS) $(VARIANT_LOGS); do \
	  printf '%-50s %s\n' "$$(basename $$log .log)" "$$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

models: $(MODEL_LOGS)

variants: $(VARIANT_LOGS)

$(BUILD):
	mkdir -p $@

# the fixed models must pass
$(BUILD)/%.log: %.m Makefile | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $@.run 2>&1 || { grep -v 'states explored\|liveness constraints proved' $@.run | tail -40; echo "$*: failed or timed out"; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@

# a variant is the model with one constant set to false, and must find its counterexample
define variant_rule
$(BUILD)/$(1).log: $(basename $(1)).m Makefile | $(BUILD)
	sed 's/^  $(subst .,,$(suffix $(1))): true;/  $(subst .,,$(suffix $(1))): false;/' $$< > $(BUILD)/$(1).m
	grep -q '^  $(subst .,,$(suffix $(1))): false;' $(BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $$@.run 2>&1; test $$$$? = 1 || { echo "$(1): no counterexample"; exit 1; }
	grep -E -q '$(expect.$(1))' $$@.run || { echo "$(1): wrong counterexample"; exit 1; }
	mv $$@.run $$@
endef
$(foreach variant,$(VARIANTS),$(eval $(call variant_rule,$(variant))))

clean:
	rm -rf $(BUILD)
