# Basalt-IPF build. Every result is rebuilt from committed files; build/ holds them.

SHELL := /bin/bash
LEVELS := ipf_bank basalt_ipf
BUILD := build
SIGNOFF_CORES ?= 4

# one thread count for every stage, since the flow's results repeat only at a fixed count and its stamps hold it
THREADS ?= 6
BANK_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)

.PHONY: all test test-level-% mutants mutants-level-% model ci-flow ci-early ci-layout signoff clean

all: test

# function checks at both levels, side by side
test:
	@$(MAKE) --no-print-directory -j 2 test-level-ipf_bank test-level-basalt_ipf

test-level-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/test/$*

# protocol models, outside CI
model:
	$(MAKE) -C protocol

# the flow at full size through detailed routing, the bank first
ci-flow:
	$(MAKE) --no-print-directory bank-route bank-abstract
	$(MAKE) --no-print-directory top-route

# constraints and taps of each placed level
ci-early:
	$(MAKE) --no-print-directory bank-early top-early

# placement, macros, grid, routing and slack of each routed level, judged by the sign-off command
ci-layout:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only placement,macros,grid,routing,slack -j $(SIGNOFF_CORES) --out $(BUILD)/layout/$$level || exit 1; \
	done

-include tools/tools.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
