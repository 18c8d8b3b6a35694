# Basalt-IPF build. Every result is rebuilt from committed files; build/ holds them.

SHELL := /bin/bash
LEVELS := ipf_bank basalt_ipf
BUILD := build
SIGNOFF_CORES ?= 4

# one thread count for every stage, since the flow's results repeat only at a fixed count and its stamps hold it
THREADS ?= 6
BANK_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)

.PHONY: all test test-level-% model ci-flow ci-early ci-layout ci-early-% ci-layout-% ci-routing-% signoff signoff-level-% picture bumps handoff clean

all: test

# function checks at both levels, side by side: testbench, coverage and mutants
test:
	@$(MAKE) --no-print-directory -j 2 test-level-ipf_bank test-level-basalt_ipf

test-level-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/test/$*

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

# placement, macros, grid, routing and slack of each routed level, judged by the sign-off command, the bank first
ci-layout:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -k ci-routing-$$level ci-layout-$$level || status=1; \
	done; \
	exit $$status

# the flow's outputs are no prerequisites of these, so that CI can run them beside the flow without
# a second make judging the same stamps
ci-early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/place/$*.def --out $(BUILD)/$*/signoff/early

ci-layout-%:
	signoff run signoff/$*.toml --only placement,macros,grid,slack -j $(SIGNOFF_CORES) --out $(BUILD)/layout/$*

# the router's checker goes through the die in strips, one at a time on at most four threads, so more
# cores than four do not shorten it
ROUTING_CORES ?= 4
ci-routing-%:
	signoff run signoff/$*.toml --only routing -j $(ROUTING_CORES) --out $(BUILD)/routing/$*

# every check of every level from a clean checkout, the bank first, one level at a time
signoff: ci-flow
	$(MAKE) --no-print-directory signoff-level-ipf_bank
	$(MAKE) --no-print-directory signoff-level-basalt_ipf
	$(MAKE) --no-print-directory checks check-xprop check-scan-ipf_bank check-scan-basalt_ipf check-flat-timing ci-equivalence

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-level-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

# the top's bump feed points for sign-off's IR drop, taken from the placed top's M9 straps;
# signoff/basalt_ipf.bumps.toml is made by this rule and must be made again when the grid changes
bumps: top-place
	python3 scripts/bump_sources.py --def $(TOP)/place/basalt_ipf.def --output signoff/basalt_ipf.bumps.toml

# the README's pictures of the routed top and bank, each cell coloured by its unit; doc/images/basalt_ipf.png
# and doc/images/ipf_bank.png are made by this rule
PICTURE_DIR ?= doc/images

# $(call picture,LEVEL,RESULTS,WIDTH)
define picture
	PICTURE_DEF=$(2)/6_final.def PICTURE_NETLIST=$(2)/6_final.v PICTURE_PNG=$(PICTURE_DIR)/$(1).png PICTURE_WIDTH=$(3) \
	  PICTURE_LEFS="$$(python3 scripts/flow_value.py --config flow/$(1)/config.mk --lefs)" \
	  klayout -zz -r scripts/layout_picture.py
endef

picture: ci-flow
	@mkdir -p $(PICTURE_DIR)
	$(call picture,basalt_ipf,$(TOP_RESULTS),900)
	$(call picture,ipf_bank,$(BANK_RESULTS),600)

-include tools/tools.mk
include scripts/checks.mk
include scripts/handoff.mk

clean:
	rm -rf $(BUILD)/*
