POPPY ?= poppy
POPPY_THREADS ?= --threads 2 --build-threads 2

.PHONY: check-xprop check-xprop-xidle check-xprop-netlist check-xprop-bank-netlist check-scan-ipf_bank check-scan-basalt_ipf
.PHONY: selftest-xprop selftest-scan-ipf_bank selftest-scan-basalt_ipf check-counters selftest-counters

# $(call poppy_check,LOG,PASS LINE,ARGUMENTS)
define poppy_check
	@mkdir -p $(dir $(1))
	@$(POPPY) sim $(POPPY_THREADS) $(3) > $(1) 2>&1; status=$$?; \
	  grep -E '^(ok|MISS|info|unknown|stall|chain [0-9]+:|xprop|scan|counters|FATAL|ERROR)|error' $(1) | head -80; \
	  if [ $$status -eq 0 ] && ! grep -q '^$(2)' $(1); then echo "$(notdir $(1)): no '$(2)' line"; status=2; fi; \
	  if [ $$status -ne 0 ] && ! grep -Eq '^(ok|MISS) ' $(1); then echo "$(notdir $(1)): the bench did not run"; status=2; fi; \
	  echo "$(notdir $(1)): exit $$status"; exit $$status
endef

# four-state run of the RTL: no control output unknown after the reset registers act
$(CHECKS)/xprop/rtl.f: $(CHECK_RTL) $(CHECKS)/models/cells.v tests/checks/xprop_tb.sv
	@mkdir -p $(dir $@)
	printf '%s\n' $(CHECKS)/models/cells.v $(CHECK_RTL) tests/checks/xprop_tb.sv > $@

check-xprop: $(CHECKS)/xprop/rtl.f
	$(call poppy_check,$(CHECKS)/xprop/rtl.log,xprop: pass,-f $< --top xprop_tb)

check-xprop-xidle: $(CHECKS)/xprop/rtl.f
	$(call poppy_check,$(CHECKS)/xprop/rtl-xidle.log,xprop: pass,-f $< --top xprop_tb +xidle)

# the same on the synthesized netlists, from unknown flops, with the cell models
# the netlists are no prerequisites, so that a check never starts the flow that makes them
check-xprop-netlist: $(CHECKS)/models/cells.v
	$(call poppy_check,$(CHECKS)/xprop/netlist.log,xprop: pass,-nospecify rtl/pkg/ipf_pkg.sv $(CHECKS)/models/cells.v \
	  $(wildcard sim/*.sv) $(CHECK_ipf_bank_SYNTH) $(CHECK_basalt_ipf_SYNTH) tests/checks/xprop_tb.sv --top xprop_tb)

# the synthesized bank in the RTL top, four copies from unknown flops
check-xprop-bank-netlist: $(CHECKS)/models/cells.v
	$(call poppy_check,$(CHECKS)/xprop/bank-netlist.log,xprop: pass,-nospecify $(CHECKS)/models/cells.v \
	  $(filter-out rtl/bank/%,$(CHECK_RTL)) $(CHECK_ipf_bank_SYNTH) tests/checks/xprop_tb.sv --top xprop_tb)

selftest-xprop: $(CHECKS)/xprop/rtl.f
	scripts/expect_miss.sh $(CHECKS)/bad/xprop_inject.log 'launch_ready' $(POPPY) sim $(POPPY_THREADS) -f $< --top xprop_tb -D XPROP_INJECT

# the event counters through their wrap, the counter unit alone with each count preset near it
CHECK_COUNTER_RTL := rtl/pkg/ipf_pkg.sv rtl/common/ipf_clock_gate.sv
check-counters: $(CHECKS)/models/cells.v
	$(call poppy_check,$(CHECKS)/counters/rtl.log,counters: pass,$(CHECKS)/models/cells.v $(CHECK_COUNTER_RTL) \
	  rtl/top/ipf_counters.sv tests/checks/counter_wrap_tb.sv --top counter_wrap_tb)

selftest-counters: $(CHECKS)/models/cells.v $(CHECKS)/bad/ipf_counters_saturating.sv
	scripts/expect_miss.sh $(CHECKS)/bad/counters.log 'even wrap' $(POPPY) sim $(POPPY_THREADS) $(CHECKS)/models/cells.v \
	  $(CHECK_COUNTER_RTL) $(CHECKS)/bad/ipf_counters_saturating.sv tests/checks/counter_wrap_tb.sv --top counter_wrap_tb

# scan shift through every chain of a level; chains invert once a flop, since SDFH has only QN
$(CHECKS)/scan/ipf_bank.flops: $(CHECKS)/scan/ipf_bank.v
	$(CHECK_PYTHON) scripts/count_cells.py --pattern '^SDF' $< > $@

$(CHECKS)/scan/basalt_ipf.flops: $(CHECKS)/scan/basalt_ipf.v $(CHECKS)/scan/ipf_bank.v
	$(CHECK_PYTHON) scripts/count_cells.py --pattern '^SDF' $^ > $@

check-scan-ipf_bank: $(CHECKS)/models/cells.v $(CHECKS)/scan/ipf_bank.v $(CHECKS)/scan/ipf_bank.flops
	$(call poppy_check,$(CHECKS)/scan/ipf_bank.log,scan: pass,-nospecify $(CHECKS)/models/cells.v $(wildcard sim/*.sv) \
	  $(CHECKS)/scan/ipf_bank.v tests/checks/scan_tb.sv --top scan_tb +flops=$$(cat $(CHECKS)/scan/ipf_bank.flops) +polarity=$(CHECK_SCAN_POLARITY))

check-scan-basalt_ipf: $(CHECKS)/models/cells.v $(CHECKS)/scan/ipf_bank.v $(CHECKS)/scan/basalt_ipf.v $(CHECKS)/scan/basalt_ipf.flops
	$(call poppy_check,$(CHECKS)/scan/basalt_ipf.log,scan: pass,-nospecify -D SCAN_TOP $(CHECKS)/models/cells.v \
	  $(wildcard sim/*.sv) $(CHECKS)/scan/ipf_bank.v $(CHECKS)/scan/basalt_ipf.v tests/checks/scan_tb.sv --top scan_tb \
	  +flops=$$(cat $(CHECKS)/scan/basalt_ipf.flops) +polarity=$(CHECK_SCAN_POLARITY))

selftest-scan-ipf_bank: $(CHECKS)/models/cells.v $(CHECKS)/scan/ipf_bank.v $(CHECKS)/scan/ipf_bank.flops
	$(CHECK_PYTHON) scripts/make_bad_netlist.py --input $(CHECKS)/scan/ipf_bank.v --output $(CHECKS)/bad/ipf_bank_cut.v \
	  --cut-scan-input -1
	scripts/expect_miss.sh $(CHECKS)/bad/ipf_bank_scan.log 'chain ' $(POPPY) sim $(POPPY_THREADS) -nospecify $(CHECKS)/models/cells.v \
	  $(wildcard sim/*.sv) $(CHECKS)/bad/ipf_bank_cut.v tests/checks/scan_tb.sv --top scan_tb \
	  +flops=$$(cat $(CHECKS)/scan/ipf_bank.flops) +polarity=$(CHECK_SCAN_POLARITY)

selftest-scan-basalt_ipf: $(CHECKS)/models/cells.v $(CHECKS)/scan/ipf_bank.v $(CHECKS)/scan/basalt_ipf.v $(CHECKS)/scan/basalt_ipf.flops
	$(CHECK_PYTHON) scripts/make_bad_netlist.py --input $(CHECKS)/scan/basalt_ipf.v --output $(CHECKS)/bad/basalt_ipf_cut.v \
	  --cut-scan-input -1
	scripts/expect_miss.sh $(CHECKS)/bad/basalt_ipf_scan.log 'chain ' $(POPPY) sim $(POPPY_THREADS) -nospecify -D SCAN_TOP \
	  $(CHECKS)/models/cells.v $(wildcard sim/*.sv) $(CHECKS)/scan/ipf_bank.v $(CHECKS)/bad/basalt_ipf_cut.v \
	  tests/checks/scan_tb.sv --top scan_tb +flops=$$(cat $(CHECKS)/scan/basalt_ipf.flops) +polarity=$(CHECK_SCAN_POLARITY)

# flat timing across the hierarchy in the layout tool's timer, one corner a session
LAYPNR ?= laypnr
.PHONY: check-flat-timing check-flat-timing-slow check-flat-timing-fast
check-flat-timing: check-flat-timing-slow check-flat-timing-fast

# $(call flat_timing,CORNER,LIBRARY VARIABLE)
define flat_timing
	@mkdir -p $(FLAT_OUT)
	@$(call check_flat_environment,$(1),$(2)) $(LAYPNR) -exit -no_init -threads 2 scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(ok|MISS|info|ERROR|corner|flat timing)' $(FLAT_OUT)/$(1).log; \
	  if ! grep -q '^flat timing $(1):' $(FLAT_OUT)/$(1).log; then status=2; fi; \
	  echo "$(1).log: exit $$status"; exit $$status
endef

check-flat-timing-slow: $(CHECK_FLAT_INPUTS)
	$(call flat_timing,slow,SLOW_LIB_FILES)

check-flat-timing-fast: $(CHECK_FLAT_INPUTS)
	$(call flat_timing,fast,FAST_LIB_FILES)

# heavy bank parasitics must miss on the design's setup slack, and a fill_beat max budget cut by 100 ps
# on that budget alone, told apart from the layout's own misses by a run without the cut
FLAT_BAD = $(FLAT_OUT)/bad
.PHONY: selftest-flat-timing
selftest-flat-timing: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	$(CHECK_PYTHON) scripts/make_bad_spef.py --input $(CHECKS)/flat/ipf_bank.spef --output $(FLAT_BAD)/ipf_bank_heavy.spef \
	  --scale 50
	$(call check_flat_environment,slow,SLOW_LIB_FILES) FLAT_BANK_SPEF=$(FLAT_BAD)/ipf_bank_heavy.spef \
	  scripts/expect_miss.sh $(FLAT_BAD)/flat_heavy.log 'setup, whole design' \
	  $(LAYPNR) -exit -no_init -threads 2 scripts/flat_timing.tcl
	@rm -f $(FLAT_BAD)/ipf_bank_heavy.spef
	printf 'flat timing slow | u_bank0 input fill_beat | 1.0 | a miss worse than recorded\n' > $(FLAT_BAD)/open_worse.txt
	$(call check_flat_environment,slow,SLOW_LIB_FILES) FLAT_OPEN_ITEMS=$(FLAT_BAD)/open_worse.txt FLAT_BUDGET_CUT='fill_beat 100' \
	  scripts/expect_miss.sh $(FLAT_BAD)/flat_open_worse.log 'u_bank0 input +fill_beat .*above the max budget.*' \
	  $(LAYPNR) -exit -no_init -threads 2 scripts/flat_timing.tcl
	@$(call check_flat_environment,slow,SLOW_LIB_FILES) $(LAYPNR) -exit -no_init -threads 2 scripts/flat_timing.tcl \
	  > $(FLAT_BAD)/flat_uncut.log 2>&1; status=$$?; \
	  if [ $$status -gt 1 ] || ! grep -q '^flat timing slow:' $(FLAT_BAD)/flat_uncut.log; then \
	    echo "selftest FAIL: flat_uncut.log: the check did not run (exit $$status)"; exit 1; fi
	$(call check_flat_environment,slow,SLOW_LIB_FILES) FLAT_BUDGET_CUT='fill_beat 100' \
	  scripts/expect_miss.sh $(FLAT_BAD)/flat_cut.log 'u_bank[0-3] input +fill_beat .*[0-9] ps above the max budget$$' \
	  $(LAYPNR) -exit -no_init -threads 2 scripts/flat_timing.tcl
	@grep '^MISS' $(FLAT_BAD)/flat_uncut.log > $(FLAT_BAD)/flat_uncut.miss; \
	  grep '^MISS' $(FLAT_BAD)/flat_cut.log | grep -v ' fill_beat ' > $(FLAT_BAD)/flat_cut.miss; \
	  if grep -q ' fill_beat ' $(FLAT_BAD)/flat_uncut.miss || ! cmp -s $(FLAT_BAD)/flat_uncut.miss $(FLAT_BAD)/flat_cut.miss; then \
	    echo "selftest FAIL: flat_cut.log: the cut budget changed more than the fill_beat rows"; exit 1; fi; \
	  echo "selftest ok: flat_cut.log: every other miss as in flat_uncut.log"

# the hold buffers of each routed level by the path they delay, timed in the layout tool
.PHONY: cells-hold
define cell_hold_rules
cells-hold-$(1):
	@mkdir -p $$(CHECKS)/cells
	@CELL_KINDS_LEFS="$$$$($$(CHECK_PYTHON) scripts/flow_value.py --config $$(CHECK_$(1)_CONFIG) --lefs)" \
	  CELL_KINDS_SLOW_LIBS="$$$$($$(CHECK_PYTHON) scripts/flow_value.py --config $$(CHECK_$(1)_CONFIG) SLOW_LIB_FILES)" \
	  CELL_KINDS_FAST_LIBS="$$$$($$(CHECK_PYTHON) scripts/flow_value.py --config $$(CHECK_$(1)_CONFIG) FAST_LIB_FILES)" \
	  CELL_KINDS_SDC=build/$(1)/orfs/results/asap7/$(1)/base/6_final.sdc CELL_KINDS_SPEF=build/$(1)/route/$(1).spef \
	  CELL_KINDS_DEF=build/$(1)/route/$(1).def CELL_KINDS_OUT=$$(CHECKS)/cells/$(1)-hold.txt \
	  $$(LAYPNR) -exit -no_init -threads 2 scripts/cell_kinds.tcl > $$(CHECKS)/cells/$(1)-hold.log 2>&1; \
	  status=$$$$?; grep -E '^(hold_timed|ERROR)' $$(CHECKS)/cells/$(1)-hold.log | sed 's/^/$(1): /'; exit $$$$status

cells-hold: cells-hold-$(1)
endef
$(foreach level,ipf_bank basalt_ipf,$(eval $(call cell_hold_rules,$(level))))
