# the four tools and the flow, for both levels
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# a stamp file changes only when the content it sums changes, so a stage reruns on content, not on dates
# $(call content_stamp,STAMP,FILES,TEXT)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: tools-force
tools-force:

-include tools/ipf_bank.mk
-include tools/basalt_ipf.mk
-include tools/equivalence.mk
