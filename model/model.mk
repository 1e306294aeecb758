# ============================================================================
# model.mk : Murphi model runs and the reference self-test
# ============================================================================

MODEL_RUMUR        ?= rumur
MODEL_CC           := gcc
MODEL_CFLAGS       := -O2 -mcx16
MODEL_TIME_LIMIT   := 300
MODEL_BUILD        ?= build/model

# ============================================================================
# Runs
# ============================================================================

# Each run is a model with the constants below changed, NAME=VALUE.

MODEL_MESSAGE_RUNS   := flow faults resets sectors
MODEL_PIPELINE_RUNS  := completion queues

MODEL_SIZES_flow       :=
MODEL_SIZES_faults     := VECTORS=2 FAULTS=1
MODEL_SIZES_resets     := VECTORS=2 RESETS=1
MODEL_SIZES_sectors    := VECTORS=1 SECTORS=2 RESETS=1 FAULTS=1
MODEL_SIZES_completion := CLOCK_QUEUES=false
MODEL_SIZES_queues     := CLOCK_COMPLETION=false

MODEL_LOGS := $(foreach run,$(MODEL_MESSAGE_RUNS),$(MODEL_BUILD)/nfc_messages_$(run).log) \
              $(foreach run,$(MODEL_PIPELINE_RUNS),$(MODEL_BUILD)/nfc_pipeline_$(run).log)

.PHONY: model model-reference model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_LOGS) model-reference

model-reference:
	python3 model/nfc_ref.py --self-test

model-clean:
	rm -rf $(MODEL_BUILD)

# ============================================================================
# Build and check
# ============================================================================

$(MODEL_BUILD):
	mkdir -p $@

# Every size must match one constant line, so a misspelt name fails the run.
define model_sizes
	cp $< $@.tmp
	for size in $(MODEL_SIZES_$*); do \
	  name=$${size%%=*}; value=$${size#*=}; \
	  grep -q "^  $$name *: " $@.tmp || { echo "no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $@.tmp; \
	done
	mv $@.tmp $@
endef

$(MODEL_BUILD)/nfc_messages_%.m: model/nfc_messages.m model/model.mk | $(MODEL_BUILD)
	$(model_sizes)

$(MODEL_BUILD)/nfc_pipeline_%.m: model/nfc_pipeline.m model/model.mk | $(MODEL_BUILD)
	$(model_sizes)

# Deadlock is checked by the liveness properties, and a finished run has no
# rule left to fire, so the stuck-state check is off.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run fails on any error, an unhit cover, a crash or the time limit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "checking $*"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || status=$$?; \
	echo "seconds: $$(( $$(date +%s) - start ))" >> $@.tmp; \
	grep -E "states, .* rules fired|seconds:" $@.tmp || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  grep -A3 "error trace for" $@.tmp || true; \
	  echo "$* failed, see $@.tmp"; exit 1; \
	fi
	@mv $@.tmp $@
