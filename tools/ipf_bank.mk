# bank partition: synthesis, layout through the flow, abstract views
BANK := build/ipf_bank
BANK_DIR := $(abspath $(BANK))
BANK_THREADS ?= 6
BANK_MISS_ENTRIES ?= 64
BANK_SIGNOFF_OUT ?= $(BANK_DIR)/signoff

BANK_RTL := $(sort $(wildcard rtl/pkg/*.sv rtl/common/*.sv rtl/bank/*.sv)) designs/ipf_bank.json
BANK_SDC := constraints/ipf_bank.sdc
BANK_CONFIG := flow/ipf_bank/config.mk
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(BANK_DIR)/orfs BANK_BUILD=$(BANK_DIR) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(BANK_THREADS) POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)
BANK_RESULTS := $(BANK_DIR)/orfs/results/asap7/ipf_bank/base
BANK_REPORTS := $(BANK_DIR)/orfs/reports/asap7/ipf_bank/base

# the flow's own variables, for scripts that run outside its steps
BANK_FLOW_VARIABLES := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS RCX_RULES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
define bank_laypnr
	eval "$$($(BANK_ORFS) $(addprefix print-,$(BANK_FLOW_VARIABLES)) | sed -E 's/^([A-Z_]+): (.*)$$/export \1="\2"/')"; \
	$(2) $(LAYPNR) -exit -no_init -threads $(BANK_THREADS) $(1)
endef

.PHONY: bank-synth bank-trial bank-floorplan bank-place bank-cts bank-route bank-abstract bank-ci bank-early

# synthesis
bank-synth: $(BANK)/synth/ipf_bank.v

$(BANK)/stamps/synth: tools-force
	$(call content_stamp,$@,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,"$$($(GATESYN) --version)" entries=$(BANK_MISS_ENTRIES))

$(BANK)/synth/ipf_bank.v: $(BANK)/stamps/synth
	rm -rf $(BANK)/synth && mkdir -p $(BANK)/synth
	IPF_MISS_ENTRIES=$(BANK_MISS_ENTRIES) IPF_THREADS=$(BANK_THREADS) /usr/bin/time -v \
	  $(GATESYN) tools/synth.tcl ipf_bank $(BANK)/synth > $(BANK)/synth/synth.log 2>&1 \
	  || { tail -20 $(BANK)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BANK)/synth/synth.log; cat $(BANK)/synth/flavours.txt

# trial synthesis at both sizes of the fill buffer
bank-trial:
	@for entries in 48 64; do \
	  mkdir -p $(BANK)/trial$$entries; \
	  IPF_MISS_ENTRIES=$$entries IPF_THREADS=$(BANK_THREADS) \
	    $(GATESYN) tools/synth.tcl ipf_bank $(BANK)/trial$$entries > $(BANK)/trial$$entries/synth.log 2>&1 \
	    || { tail -20 $(BANK)/trial$$entries/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(BANK)/trial$$entries/synth.log; cat $(BANK)/trial$$entries/flavours.txt; \
	done

# floorplan: outline, macros, taps, grid, pins, scan flops
bank-floorplan: $(BANK)/floorplan/done

$(BANK)/stamps/floorplan: $(BANK)/stamps/synth tools-force
	$(call content_stamp,$@,$< $(BANK_SDC) $(BANK_CONFIG) $(addprefix flow/ipf_bank/,outline.tcl macros.tcl port_registers.tcl pdn.tcl pins.tcl) flow/common/scan_swap.tcl flow/common/tapcell.tcl,"$$($(LAYPNR) -version)" threads=$(BANK_THREADS))

$(BANK)/floorplan/done: $(BANK)/stamps/floorplan $(BANK)/synth/ipf_bank.v
	rm -rf $(BANK)/orfs $(BANK)/floorplan && mkdir -p $(BANK)/floorplan
	$(BANK_ORFS) do-yosys do-1_synth do-floorplan
	touch $@

# placement, with the chains stitched after global placement
bank-place: $(BANK)/place/done

$(BANK)/stamps/place: $(BANK)/stamps/floorplan tools-force
	$(call content_stamp,$@,$< flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/report_stage.tcl,)

$(BANK)/place/done: $(BANK)/stamps/place $(BANK)/floorplan/done
	rm -rf $(BANK)/place && mkdir -p $(BANK)/place
	$(BANK_ORFS) do-place
	$(call bank_laypnr,flow/common/report_stage.tcl,STAGE_ODB=$(BANK_RESULTS)/3_place.odb STAGE_SDC=$(BANK_RESULTS)/3_place.sdc STAGE_OUT=$(BANK_DIR)/place STAGE_NAME=ipf_bank) \
	  > $(BANK)/place/report.log 2>&1 || { tail -20 $(BANK)/place/report.log; exit 1; }
	@cat $(BANK)/place/summary.txt
	touch $@

# clock tree, macro clock pins on the register tree, repair against the re-read budgets
bank-cts: $(BANK)/cts/done

$(BANK)/stamps/cts: $(BANK)/stamps/place tools-force
	$(call content_stamp,$@,$< flow/ipf_bank/cts_prepare.tcl flow/common/cts_prepare.tcl flow/common/cts_repair.tcl,)

$(BANK)/cts/done: $(BANK)/stamps/cts $(BANK)/place/done
	rm -rf $(BANK)/cts && mkdir -p $(BANK)/cts
	$(BANK_ORFS) do-cts
	$(call bank_laypnr,flow/common/report_stage.tcl,STAGE_ODB=$(BANK_RESULTS)/4_cts.odb STAGE_SDC=$(BANK_RESULTS)/4_cts.sdc STAGE_OUT=$(BANK_DIR)/cts STAGE_NAME=ipf_bank STAGE_CLOCKS=propagated) \
	  > $(BANK)/cts/report.log 2>&1 || { tail -20 $(BANK)/cts/report.log; exit 1; }
	@cat $(BANK)/cts/summary.txt
	touch $@

# global and detailed routing
bank-route: $(BANK)/route/done

$(BANK)/stamps/route: $(BANK)/stamps/cts tools-force
	$(call content_stamp,$@,$< tools/route_repair.tcl,)

$(BANK)/route/done: $(BANK)/stamps/route $(BANK)/cts/done
	rm -rf $(BANK)/route && mkdir -p $(BANK)/route
	$(BANK_ORFS) do-route do-finish do-gds
	$(call bank_laypnr,flow/common/report_stage.tcl,STAGE_ODB=$(BANK_RESULTS)/6_final.odb STAGE_SDC=$(BANK_RESULTS)/6_final.sdc STAGE_OUT=$(BANK_DIR)/route STAGE_NAME=ipf_bank STAGE_CLOCKS=propagated STAGE_PARASITICS=extracted) \
	  > $(BANK)/route/report.log 2>&1 || { tail -20 $(BANK)/route/report.log; exit 1; }
	@cat $(BANK)/route/summary.txt
	touch $@

# abstract for the top: LEF and one timing view a corner, each from a session of its own
bank-abstract: $(BANK)/abstract/done

$(BANK)/stamps/abstract: $(BANK)/stamps/route tools-force
	$(call content_stamp,$@,$< flow/ipf_bank/abstract.tcl scripts/bank_budgets.tcl scripts/budget_view.py,)

$(BANK)/abstract/done: $(BANK)/stamps/abstract $(BANK)/route/done
	rm -rf $(BANK)/abstract && mkdir -p $(BANK)/abstract
	@for corner in slow typical fast; do \
	  $(call bank_laypnr,flow/ipf_bank/abstract.tcl,ABSTRACT_ODB=$(BANK_RESULTS)/6_final.odb ABSTRACT_SPEF=$(BANK_DIR)/route/ipf_bank.spef ABSTRACT_SDC=$(abspath $(BANK_SDC)) ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(BANK_DIR)/abstract ABSTRACT_BUDGETS_TCL=$(abspath scripts/bank_budgets.tcl)) \
	    > $(BANK)/abstract/$$corner.log 2>&1 || { tail -20 $(BANK)/abstract/$$corner.log; exit 1; }; \
	done
	python3 scripts/budget_view.py --view $(BANK)/abstract/ipf_bank_slow.lib --budgets $(BANK)/abstract/ipf_bank_budgets_slow.txt \
	  --output $(BANK)/abstract/ipf_bank_budget_slow.lib
	touch $@

# what CI runs on the bank: the flow through detailed routing, and the early sign-off on the placed DEF
bank-ci: bank-route bank-early

bank-early: $(BANK)/place/done
	signoff run signoff/ipf_bank.toml --early $(BANK_DIR)/place/ipf_bank.def --out $(BANK_SIGNOFF_OUT)/early
