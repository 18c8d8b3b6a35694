# views for chip integration, built from the final databases and read back by the tools that use them
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_STA ?= sta -no_init -no_splash -threads 2 -exit
HANDOFF_LEVELS := ipf_bank basalt_ipf
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF_RECORD ?= runs/signoff.csv
# tolerances in ps, derived in the integration notes (Hand-off views)
HANDOFF_SLACK_TOLERANCE ?= 10
HANDOFF_VIEW_TOLERANCE ?= 10

HANDOFF_ipf_bank_RESULTS = $(BANK_RESULTS)
HANDOFF_basalt_ipf_RESULTS = $(TOP_RESULTS)
HANDOFF_ipf_bank_SDC := constraints/ipf_bank.sdc
HANDOFF_basalt_ipf_SDC := constraints/basalt_ipf.sdc
HANDOFF_ipf_bank_OBSTRUCTIONS := M6
HANDOFF_ipf_bank_SUPPLY := M6
HANDOFF_basalt_ipf_OBSTRUCTIONS := M7
HANDOFF_basalt_ipf_SUPPLY := M8 M9

# $(call handoff_value,LEVEL,VARIABLE): a flow variable of the level
handoff_value = $$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_$(1)_CONFIG) $(2))
# $(call handoff_libs,LEVEL,CORNER): the libraries of a corner, which may be a shell variable
handoff_libs = $$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_$(1)_CONFIG) \
  $$(case $(2) in (fast) echo FAST_LIB_FILES ;; (typical) echo TC_NLDM_LIB_FILES ;; (*) echo SLOW_LIB_FILES ;; esac))

.PHONY: handoff handoff-views handoff-checks handoff-selftest handoff-manifest
.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-copy-$(level) handoff-spef-$(level) handoff-sdc-$(level))

handoff: ci-flow
	$(MAKE) --no-print-directory check-flat-timing
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks
	$(MAKE) --no-print-directory handoff-manifest

handoff-views: $(foreach level,$(HANDOFF_LEVELS),handoff-copy-$(level) handoff-spef-$(level) handoff-sdc-$(level))
	$(MAKE) --no-print-directory handoff-top-abstract
	$(CHECK_PYTHON) scripts/handoff_budgets.py --sdc $(HANDOFF)/ipf_bank/ipf_bank_func.sdc \
	  --output $(HANDOFF)/ipf_bank/ipf_bank_budgets.csv
	cp flow/basalt_ipf/pin_order.txt $(HANDOFF)/basalt_ipf/basalt_ipf_pin_order.txt
	cp $(CHECKS)/flat/slow.log $(HANDOFF)/basalt_ipf/basalt_ipf_flat_timing_slow.log
	cp $(CHECKS)/flat/fast.log $(HANDOFF)/basalt_ipf/basalt_ipf_flat_timing_fast.log

# final layout and netlist as the flow wrote them; the bank's abstract is the one the top was built and signed off with
handoff-copy-ipf_bank:
	@mkdir -p $(HANDOFF)/ipf_bank
	cp $(BANK_RESULTS)/6_final.gds $(HANDOFF)/ipf_bank/ipf_bank.gds
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF)/ipf_bank/ipf_bank.v
	cp build/ipf_bank/abstract/ipf_bank.lef $(HANDOFF)/ipf_bank/ipf_bank.lef
	for corner in slow typical fast; do cp build/ipf_bank/abstract/ipf_bank_$$corner.lib $(HANDOFF)/ipf_bank/; done

handoff-copy-basalt_ipf:
	@mkdir -p $(HANDOFF)/basalt_ipf
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/basalt_ipf/basalt_ipf.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/basalt_ipf/basalt_ipf.v

# one extraction a level: the kit's rules have one corner, which sign-off uses at SS, TT and FF
define handoff_level_rules
handoff-spef-$(1):
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	HANDOFF_LIBS="$$(call handoff_value,$(1),SLOW_LIB_FILES)" PLATFORM_DIR="$$(call handoff_value,$(1),PLATFORM_DIR)" \
	  HANDOFF_LEFS="$$$$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_$(1)_CONFIG) --lefs)" \
	  HANDOFF_RCX_RULES="$$(call handoff_value,$(1),RCX_RULES)" HANDOFF_DEF=$(CHECK_$(1)_FINAL) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef $(CHECK_TCL) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/spef_$(1).log; exit 1; }

# each mode's constraints written back from the final netlist, with the reference registers named
handoff-sdc-$(1): handoff-copy-$(1) handoff-spef-$(1)
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DESIGN=$(1) HANDOFF_LIBS="$$(call handoff_libs,$(1),slow)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF_$(1)_SDC) HANDOFF_MODE=$$$$mode \
	    HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc $(HANDOFF_STA) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/sdc_$(1)_$$$$mode.log 2>&1; status=$$$$?; \
	  grep -E '^(info|ERROR)' $(HANDOFF_LOGS)/sdc_$(1)_$$$$mode.log; \
	  if [ $$$$status -ne 0 ] || [ ! -s $(HANDOFF)/$(1)/$(1)_$$$$mode.sdc ]; then echo "sdc_$(1)_$$$$mode.log: exit $$$$status"; exit 2; fi; \
	done

# read-back of the constraints at the slow and fast corners, then the level's worst slack against sign-off
handoff-check-sdc-$(1):
	@mkdir -p $(HANDOFF_CHECKS)
	@for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  HANDOFF_DESIGN=$(1) HANDOFF_LIBS="$$(call handoff_libs,$(1),$$$$corner)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc HANDOFF_MODE=$$$$mode \
	    HANDOFF_CORNER=$$$$corner HANDOFF_FACTS=$(HANDOFF_CHECKS)/sdc_$(1)_$$$${mode}_$$$$corner.tsv \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_CHECKS)/sdc_$(1)_$$$${mode}_$$$$corner.log 2>&1; status=$$$$?; \
	  grep -E '^(ok|MISS|info|ERROR|      |handoff)' $(HANDOFF_CHECKS)/sdc_$(1)_$$$${mode}_$$$$corner.log; \
	  if [ $$$$status -eq 0 ] && ! grep -q '^handoff sdc' $(HANDOFF_CHECKS)/sdc_$(1)_$$$${mode}_$$$$corner.log; then status=2; fi; \
	  echo "sdc_$(1)_$$$${mode}_$$$$corner.log: exit $$$$status"; [ $$$$status -eq 0 ] || exit $$$$status; \
	done; done
	$$(call check_run,$(HANDOFF_CHECKS)/slack_$(1).log,$(CHECK_PYTHON) scripts/handoff_slack.py --level $(1) \
	  --record $(HANDOFF_SIGNOFF_RECORD) --tolerance $(HANDOFF_SLACK_TOLERANCE) $(HANDOFF_CHECKS)/sdc_$(1)_*.tsv)

# the abstract and the layout in KLayout, against the final DEF
handoff-check-layout-$(1):
	$$(call check_run,$(HANDOFF_CHECKS)/lef_$(1).log,$(CHECK_PYTHON) scripts/handoff_layout.py --def $(CHECK_$(1)_FINAL) \
	  --lef $(HANDOFF)/$(1)/$(1).lef --obstructions $(HANDOFF_$(1)_OBSTRUCTIONS) --supply-layers '$(HANDOFF_$(1)_SUPPLY)')
	$$(call check_run,$(HANDOFF_CHECKS)/gds_$(1).log,$(CHECK_PYTHON) scripts/handoff_layout.py --def $(CHECK_$(1)_FINAL) \
	  --gds $(HANDOFF)/$(1)/$(1).gds --empty 'fakeram*' $(if $(filter basalt_ipf,$(1)),--merged ipf_bank))

# each timing view in the timer, the slow one first, since the others are held against its arrivals
handoff-check-liberty-$(1):
	@mkdir -p $(HANDOFF_CHECKS)
	@for corner in slow fast typical; do \
	  facts=$(HANDOFF_CHECKS)/sdc_$(1)_func_$$$$corner.tsv; [ $$$$corner = typical ] && facts=none; \
	  HANDOFF_DESIGN=$(1) HANDOFF_LIBS="$$(call handoff_libs,$(1),$$$$corner)" HANDOFF_VIEW=$(HANDOFF)/$(1)/$(1)_$$$$corner.lib \
	    HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_func.sdc HANDOFF_CORNER=$$$$corner \
	    HANDOFF_FACTS=$$$$facts HANDOFF_OUT=$(HANDOFF_CHECKS)/liberty_$(1)_$$$$corner HANDOFF_TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) \
	    $(HANDOFF_STA) scripts/handoff_liberty_check.tcl > $(HANDOFF_CHECKS)/liberty_$(1)_$$$$corner.log 2>&1; status=$$$$?; \
	  grep -E '^(ok|MISS|info|ERROR|      |handoff)' $(HANDOFF_CHECKS)/liberty_$(1)_$$$$corner.log; \
	  if [ $$$$status -eq 0 ] && ! grep -q '^handoff liberty' $(HANDOFF_CHECKS)/liberty_$(1)_$$$$corner.log; then status=2; fi; \
	  echo "liberty_$(1)_$$$$corner.log: exit $$$$status"; [ $$$$status -eq 0 ] || exit $$$$status; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

handoff-checks: $(foreach level,$(HANDOFF_LEVELS),handoff-check-sdc-$(level) handoff-check-layout-$(level) handoff-check-liberty-$(level))

handoff-manifest:
	$(CHECK_PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --skip bad --output $(HANDOFF)/manifest.tsv

# every read-back check on a bad input made from the bank's views; each run must miss the named item
HANDOFF_BAD := $(HANDOFF)/bad
handoff-selftest:
	@mkdir -p $(HANDOFF_BAD)
	sed -E 's/\[get_ports \{slot_valid\}\]/[get_ports {slot_valid_x}]/' $(HANDOFF)/ipf_bank/ipf_bank_func.sdc > $(HANDOFF_BAD)/unmatched.sdc
	grep -v '^set_output_delay' $(HANDOFF)/ipf_bank/ipf_bank_func.sdc > $(HANDOFF_BAD)/no_outputs.sdc
	for name in unmatched no_outputs; do \
	  pattern='unmatched objects'; [ $$name = no_outputs ] && pattern='unconstrained endpoints'; \
	  HANDOFF_DESIGN=ipf_bank HANDOFF_LIBS="$(call handoff_libs,ipf_bank,slow)" HANDOFF_NETLIST=$(HANDOFF)/ipf_bank/ipf_bank.v \
	    HANDOFF_SPEF=$(HANDOFF)/ipf_bank/ipf_bank.spef HANDOFF_SDC=$(HANDOFF_BAD)/$$name.sdc HANDOFF_MODE=func \
	    HANDOFF_CORNER=slow HANDOFF_FACTS=$(HANDOFF_BAD)/$$name.tsv \
	    scripts/expect_miss.sh $(HANDOFF_BAD)/sdc_$$name.log "$$pattern" $(HANDOFF_STA) scripts/handoff_sdc_check.tcl || exit 1; \
	done
	awk -F, 'BEGIN { OFS = "," } $$1 == "ipf_bank" && $$2 == "setup_slack_ns" { $$3 = $$3 + 0.05 } { print }' \
	  $(HANDOFF_SIGNOFF_RECORD) > $(HANDOFF_BAD)/signoff.csv
	scripts/expect_miss.sh $(HANDOFF_BAD)/slack.log 'worst setup against sign-off' $(CHECK_PYTHON) scripts/handoff_slack.py \
	  --level ipf_bank --record $(HANDOFF_BAD)/signoff.csv --tolerance $(HANDOFF_SLACK_TOLERANCE) $(HANDOFF_CHECKS)/sdc_ipf_bank_*.tsv
	sed -E 's/^(  (PIN|END) )slot_valid$$/\1slot_valid_x/' $(HANDOFF)/ipf_bank/ipf_bank.lef > $(HANDOFF_BAD)/renamed_pin.lef
	scripts/expect_miss.sh $(HANDOFF_BAD)/lef.log 'DEF pins without a label' $(CHECK_PYTHON) scripts/handoff_layout.py \
	  --def $(CHECK_ipf_bank_FINAL) --lef $(HANDOFF_BAD)/renamed_pin.lef --obstructions M6 --supply-layers M6
	scripts/expect_miss.sh $(HANDOFF_BAD)/gds.log 'outline against the DEF die' $(CHECK_PYTHON) scripts/handoff_layout.py \
	  --def $(CHECK_basalt_ipf_FINAL) --gds $(HANDOFF)/ipf_bank/ipf_bank.gds --empty 'fakeram*'
	cp $(HANDOFF)/ipf_bank/ipf_bank_slow.lib $(HANDOFF_BAD)/ipf_bank_fast.lib
	cp $(HANDOFF_CHECKS)/liberty_ipf_bank_slow.arrival $(HANDOFF_BAD)/liberty_slow.arrival
	HANDOFF_DESIGN=ipf_bank HANDOFF_LIBS="$(call handoff_libs,ipf_bank,fast)" HANDOFF_VIEW=$(HANDOFF_BAD)/ipf_bank_fast.lib \
	  HANDOFF_NETLIST=$(HANDOFF)/ipf_bank/ipf_bank.v HANDOFF_SDC=$(HANDOFF)/ipf_bank/ipf_bank_func.sdc HANDOFF_CORNER=fast \
	  HANDOFF_FACTS=$(HANDOFF_CHECKS)/sdc_ipf_bank_func_fast.tsv HANDOFF_OUT=$(HANDOFF_BAD)/liberty_fast \
	  HANDOFF_TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) \
	  scripts/expect_miss.sh $(HANDOFF_BAD)/liberty.log 'latest output arrival against slow' $(HANDOFF_STA) scripts/handoff_liberty_check.tcl

include tools/handoff.mk
