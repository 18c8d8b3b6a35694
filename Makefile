# Basalt-IPF build. Every result is rebuilt from committed files; build/ holds them.

SHELL := /bin/bash
LEVELS := ipf_bank basalt_ipf
BUILD := build
SIGNOFF_CORES ?= 4

.PHONY: all test model ci signoff clean

all: test

# function checks at both levels, the bank first
test:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/test/$$level || exit 1; \
	done

# protocol models, outside CI
model:
	$(MAKE) -C protocol

-include tools/tools.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
