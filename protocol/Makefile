SHELL := /bin/bash
BUILD ?= $(abspath ../build)/protocol
THREADS ?= 4
LIMIT ?= 300
CHECK := BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check_model.sh

.PHONY: all clean-summary messages pipeline variants
.NOTPARALLEL:

all: clean-summary messages pipeline variants
	@echo "summary in $(BUILD)/summary.txt"

clean-summary:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt

messages:
	@$(CHECK) l2_messages.m messages

# at two ways a top that ignores a freed report in the retry's cycle still makes progress
pipeline:
	@$(CHECK) bank_pipeline.m pipeline
	@$(CHECK) bank_pipeline.m pipeline-one-entry ENTRIES=1
	@$(CHECK) bank_pipeline.m pipeline-freed-ignored-with-retry FREED_WAKES_SAME_CYCLE_RETRY=false

# each variant changes one rule and must stop on the error that the change causes
variants:
	@$(CHECK) l2_messages.m messages-credits-counted-in-walk COUNT_WALK_CREDITS=true \
	  --expect "credit count above its initial value"
	@$(CHECK) bank_pipeline.m pipeline-replay-waits-in-invalidate INVALIDATE_PASSES_REPLAYS=false \
	  --expect "does not drain"
	@$(CHECK) bank_pipeline.m pipeline-offers-one-cycle-late OFFERS_IN_ADVANCE=false \
	  --expect "granted twice"
	@$(CHECK) bank_pipeline.m pipeline-one-entry-freed-ignored-with-retry ENTRIES=1 \
	  FREED_WAKES_SAME_CYCLE_RETRY=false --expect "a held fetch has a live entry to wait for"
	@$(CHECK) bank_pipeline.m pipeline-free-before-fill FREE_WAITS_FOR_FILL=false \
	  --expect "one L2 request per outstanding line"
	@$(CHECK) bank_pipeline.m pipeline-free-at-fill-grant FREE_WAITS_FOR_DATA_WRITE=false \
	  --expect "a line waiting for its fill is not in the tags"
	@$(CHECK) bank_pipeline.m pipeline-drain-limit-24 DRAIN_LIMIT=24 --expect "does not drain"
