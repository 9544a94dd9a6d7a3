# =============================================================================
# Makefile
# Murphi model checks of the retry and resend rules
# =============================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     ?= $(abspath $(MODEL_DIR)/../../build/murphi)
THREADS   ?= 4
RUMUR     ?= rumur
CC        ?= cc
CFLAGS    ?= -O2 -mcx16
TIMEOUT   ?= 300

# -----------------------------------------------------------------------------
# Models as specified
# -----------------------------------------------------------------------------
MODELS := mma_link mma_pipeline

# -----------------------------------------------------------------------------
# Variants with one rule taken back to its first wording, each must fail
# -----------------------------------------------------------------------------
# name              model          switch                        value  expected error
VARIANTS := \
  link_retry_end    mma_link      END_ON_RESEND                 false  deadlock \
  link_one_shot     mma_link      STICKY_POISON                 false  did_not_commit \
  pipe_one_shot     mma_pipeline  STICKY_POISON                 false  committed_values \
  pipe_window       mma_pipeline  DRAIN_WINDOW                  4      drain_reads \
  pipe_ready_drain  mma_pipeline  READY_DRAIN_SAME_EDGE         false  drain_reads \
  pipe_stale        mma_pipeline  SCRUB_DROP_STALE              false  wrong_value \
  pipe_margin       mma_pipeline  READY_MARGIN                  1      overflow

.PHONY: all models variants clean
.SECONDARY:

all: models variants

models: $(MODELS:%=$(BUILD)/%.result)

variants: $(BUILD)/variants.result

$(BUILD):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Build and run one model
# -----------------------------------------------------------------------------
$(BUILD)/%.c: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.result: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || true
	grep -q 'No error found' $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep 'states, .* rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /' | tee $@

# -----------------------------------------------------------------------------
# Variants
# -----------------------------------------------------------------------------
$(BUILD)/variants.result: $(MODELS:%=$(MODEL_DIR)/%.m) $(MODEL_DIR)/variant.sh | $(BUILD)
	sh $(MODEL_DIR)/variant.sh $(BUILD) $(THREADS) $(TIMEOUT) $(VARIANTS) | tee $@.tmp
	mv $@.tmp $@

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log $(BUILD)/*.result $(BUILD)/*.m
