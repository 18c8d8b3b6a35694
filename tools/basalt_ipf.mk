# top level: synthesis with the bank as a hardened block, layout through the flow
TOP := build/basalt_ipf
TOP_DIR := $(abspath $(TOP))
TOP_THREADS ?= 4
# slack that the repair after routing aims for, in ps: flat timing read the top's port paths
# 7 ps worse in setup and 8 ps worse in hold than the flow's own extraction
TOP_ROUTED_SETUP_MARGIN ?= 20
TOP_ROUTED_HOLD_MARGIN ?= 15
TOP_SIGNOFF_OUT ?= $(TOP_DIR)/signoff

# the bank's abstract and layout; empty TOP_BANK_DONE uses the views already in build/ipf_bank
TOP_BANK_DONE ?= build/ipf_bank/abstract/done
TOP_BANK_VIEWS := $(addprefix build/ipf_bank/abstract/,ipf_bank.lef ipf_bank_slow.lib ipf_bank_fast.lib ipf_bank_typical.lib ipf_bank_budget_slow.lib)

TOP_RTL := $(sort $(wildcard rtl/pkg/*.sv rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv)) designs/basalt_ipf.json
TOP_SDC := constraints/basalt_ipf.sdc
TOP_CONFIG := flow/basalt_ipf/config.mk
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_DIR)/orfs TOP_BUILD=$(TOP_DIR) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) POST_DETAIL_ROUTE_TCL=$(abspath tools/route_finish.tcl) \
  ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
  CLOCK_TRUNK_LAYERS_TCL=$(abspath tools/trunk_layers.tcl) \
  PRE_GLOBAL_PLACE_TCL=$(abspath tools/keep_port_buffers.tcl) \
  TOP_BANK_SLOW_VIEW=$(abspath build/ipf_bank/abstract/ipf_bank_budget_slow.lib)
TOP_RESULTS := $(TOP_DIR)/orfs/results/asap7/basalt_ipf/base
TOP_LOGS := $(TOP_DIR)/orfs/logs/asap7/basalt_ipf/base

# the flow's own variables, for scripts that run outside its steps
TOP_FLOW_VARIABLES := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS TECH_LEF SC_LEF RCX_RULES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PIN_ORDER_FILE
define top_laypnr
	eval "$$($(TOP_ORFS) $(addprefix print-,$(TOP_FLOW_VARIABLES)) | sed -E 's/^([A-Z_]+): (.*)$$/export \1="\2"/')"; \
	$(2) /usr/bin/time -v $(LAYPNR) -exit -no_init -threads $(TOP_THREADS) $(1)
endef

# $(call top_stage_report,STAGE,ODB,SDC,EXTRA)
define top_stage_report
	$(call top_laypnr,flow/common/report_stage.tcl,STAGE_ODB=$(2) STAGE_SDC=$(3) STAGE_OUT=$(TOP_DIR)/$(1) STAGE_NAME=basalt_ipf $(4)) \
	  > $(TOP)/$(1)/report.log 2>&1 || { tail -20 $(TOP)/$(1)/report.log; exit 1; }
	@cat $(TOP)/$(1)/summary.txt
	@grep -h "Elapsed time" $(TOP_LOGS)/*.log | awk -F'Peak memory: ' '{ split($$2, m, "KB"); if (m[1] > peak) peak = m[1] } END { printf "flow peak memory so far %.1f GB\n", peak / 1048576 }'
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-ci top-early top-pins top-congestion

# synthesis
top-synth: $(TOP)/synth/basalt_ipf.v

$(TOP)/stamps/synth: $(TOP_BANK_DONE) tools-force
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_BANK_VIEWS),"$$($(GATESYN) --version)")

$(TOP)/synth/basalt_ipf.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	IPF_THREADS=$(TOP_THREADS) /usr/bin/time -v \
	  $(GATESYN) tools/synth.tcl basalt_ipf $(TOP)/synth > $(TOP)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP)/synth/synth.log; cat $(TOP)/synth/flavours.txt

# floorplan: outline from the bank, banks and hint SRAMs, taps, grid, scan flops
top-floorplan: $(TOP)/floorplan/done

$(TOP)/stamps/floorplan: $(TOP)/stamps/synth tools-force
	$(call content_stamp,$@,$< $(TOP_SDC) $(TOP_CONFIG) $(addprefix flow/basalt_ipf/,outline.tcl macro_place.tcl pdn.tcl) flow/common/scan_swap.tcl flow/common/tapcell.tcl,"$$($(LAYPNR) -version)" threads=$(TOP_THREADS))

$(TOP)/floorplan/done: $(TOP)/stamps/floorplan $(TOP)/synth/basalt_ipf.v
	rm -rf $(TOP)/orfs $(TOP)/floorplan && mkdir -p $(TOP)/floorplan
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	touch $@

# placement: pins in the written order, chains stitched after global placement
top-place: $(TOP)/place/done

$(TOP)/stamps/place: $(TOP)/stamps/floorplan tools-force
	$(call content_stamp,$@,$< $(addprefix flow/basalt_ipf/,pins.tcl pin_order.tcl pin_order.txt place_repair.tcl middle_cut.tcl) flow/common/scan_stitch.tcl flow/common/report_stage.tcl tools/keep_port_buffers.tcl flow/basalt_ipf/port_registers.tcl,)

$(TOP)/place/done: $(TOP)/stamps/place $(TOP)/floorplan/done
	rm -rf $(TOP)/place && mkdir -p $(TOP)/place
	$(TOP_ORFS) do-place
	$(call top_stage_report,place,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,)
	$(call top_laypnr,flow/basalt_ipf/middle_cut.tcl,CUT_ODB=$(TOP_RESULTS)/3_place.odb CUT_OUT=$(TOP_DIR)/place) \
	  > $(TOP)/place/middle_cut.log 2>&1 || { tail -20 $(TOP)/place/middle_cut.log; exit 1; }
	@cat $(TOP)/place/middle_cut.txt
	touch $@

# clock tree, bank and SRAM clock pins placed on the tree, repair against the re-read budgets
top-cts: $(TOP)/cts/done

$(TOP)/stamps/cts: $(TOP)/stamps/place tools-force
	$(call content_stamp,$@,$< flow/basalt_ipf/clock_prepare.tcl tools/trunk_layers.tcl flow/basalt_ipf/cts_finish.tcl flow/common/cts_prepare.tcl flow/common/cts_repair.tcl,)

$(TOP)/cts/done: $(TOP)/stamps/cts $(TOP)/place/done
	rm -rf $(TOP)/cts && mkdir -p $(TOP)/cts
	$(TOP_ORFS) do-cts
	$(call top_stage_report,cts,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.sdc,STAGE_CLOCKS=propagated)
	touch $@

# global and detailed routing, then the final database and the GDS with the banks merged in
top-route: $(TOP)/route/done

$(TOP)/stamps/route: $(TOP)/stamps/cts tools-force
	$(call content_stamp,$@,$< tools/route_repair.tcl tools/route_finish.tcl flow/basalt_ipf/final_report.tcl,setup_margin=$(TOP_ROUTED_SETUP_MARGIN) hold_margin=$(TOP_ROUTED_HOLD_MARGIN))

$(TOP)/route/done: $(TOP)/stamps/route $(TOP)/cts/done
	rm -rf $(TOP)/route && mkdir -p $(TOP)/route
	$(TOP_ORFS) do-route do-finish do-gds
	$(call top_stage_report,route,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.sdc,STAGE_CLOCKS=propagated STAGE_PARASITICS=extracted)
	touch $@

# north-edge pins of the placed top against the written order
top-pins: $(TOP)/place/done
	$(call top_laypnr,flow/basalt_ipf/check_pins.tcl,LAYOUT=$(TOP_RESULTS)/3_place.odb) > $(TOP)/place/pins.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|pin order)" $(TOP)/place/pins.log; exit $$status

# what CI runs on the top: the flow through detailed routing, the pin order and the early sign-off
top-ci: top-route top-pins top-early

top-early: $(TOP)/place/done
	signoff run signoff/basalt_ipf.toml --early $(TOP_DIR)/place/basalt_ipf.def --out $(TOP_SIGNOFF_OUT)/early
