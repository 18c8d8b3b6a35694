CHECKS := build/checks
CHECK_PYTHON ?= python3
CHECK_ODB ?= openroad -python -exit -no_splash -no_init
CHECK_TCL ?= openroad -exit -no_splash -no_init -threads 2
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PYTHONDONTWRITEBYTECODE := 1

# inputs of each level
CHECK_ipf_bank_CONFIG := flow/ipf_bank/config.mk
CHECK_ipf_bank_SYNTH ?= build/ipf_bank/synth/ipf_bank.v
CHECK_ipf_bank_PLACED ?= build/ipf_bank/place/ipf_bank.def
CHECK_ipf_bank_SCAN_DEF ?= $(CHECK_ipf_bank_PLACED)
CHECK_ipf_bank_FINAL ?= build/ipf_bank/route/ipf_bank.def
CHECK_basalt_ipf_CONFIG := flow/basalt_ipf/config.mk
CHECK_basalt_ipf_FINAL ?= build/basalt_ipf/route/basalt_ipf.def
CHECK_basalt_ipf_SYNTH ?= build/basalt_ipf/synth/basalt_ipf.v
CHECK_basalt_ipf_PLACED ?= build/basalt_ipf/place/basalt_ipf.def
CHECK_basalt_ipf_SCAN_DEF ?= $(CHECK_basalt_ipf_PLACED)
CHECK_PIN_ORDER := flow/basalt_ipf/pin_order.txt
CHECK_PINS_DEF ?= $(CHECK_basalt_ipf_PLACED)
CHECK_BAD = $(CHECKS)/bad
# the stitching joins each SDFH's QN to the next SI with no inverter, so a chain inverts when its length is odd
CHECK_SCAN_POLARITY ?= parity
CHECK_RTL := rtl/pkg/ipf_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv)) $(sort $(wildcard sim/*.sv))

# $(call check_run,LOG,COMMAND): the log keeps everything, the terminal gets the items
define check_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(ok|MISS|info|ERROR|      |[a-z][a-z_ ]*: )' $(1); \
	  echo "$(notdir $(1)): exit $$status"; exit $$status
endef

.PHONY: checks ci-checks check-selftest check-pins
.PHONY: check-floorplan-ipf_bank check-floorplan-basalt_ipf check-vt-ipf_bank check-vt-basalt_ipf

checks: check-floorplan-ipf_bank check-floorplan-basalt_ipf check-pins check-vt-ipf_bank check-vt-basalt_ipf \
  check-xprop check-scan-ipf_bank check-scan-basalt_ipf check-counters check-flat-timing

ci-checks: check-floorplan-ipf_bank check-floorplan-basalt_ipf check-pins check-vt-ipf_bank check-vt-basalt_ipf \
  check-counters check-flat-timing

# floorplan and scan targets of a placed level
check-floorplan-ipf_bank:
	$(call check_run,$(CHECKS)/floorplan-ipf_bank.log,$(CHECK_ODB) scripts/check_floorplan.py --level ipf_bank \
	  --config $(CHECK_ipf_bank_CONFIG) --placed $(CHECK_ipf_bank_PLACED) --synthesized $(CHECK_ipf_bank_SYNTH))

check-floorplan-basalt_ipf:
	$(call check_run,$(CHECKS)/floorplan-basalt_ipf.log,$(CHECK_ODB) scripts/check_floorplan.py --level basalt_ipf \
	  --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_basalt_ipf_PLACED))

# north-edge pins against the written order
check-pins:
	$(call check_run,$(CHECKS)/pins.log,$(CHECK_PYTHON) scripts/check_pin_order.py \
	  --def $(CHECK_PINS_DEF) --order $(CHECK_PIN_ORDER))

# SLVT share, of the synthesized netlist and of the placed design
define check_vt_rules
check-vt-$(1):
	$$(call check_run,$$(CHECKS)/vt-$(1)-synthesized.log,$$(CHECK_PYTHON) scripts/check_vt.py \
	  --netlist $$(CHECK_$(1)_SYNTH) --config $$(CHECK_$(1)_CONFIG))
	$$(call check_run,$$(CHECKS)/vt-$(1)-placed.log,$$(CHECK_PYTHON) scripts/check_vt.py \
	  --def $$(CHECK_$(1)_PLACED) --config $$(CHECK_$(1)_CONFIG))

selftest-vt-$(1):
	@mkdir -p $$(CHECK_BAD)
	$$(CHECK_PYTHON) scripts/make_bad_netlist.py --input $$(CHECK_$(1)_SYNTH) --output $$(CHECK_BAD)/$(1)_slvt.v --to-slvt 0.5
	scripts/expect_miss.sh $$(CHECK_BAD)/$(1)_slvt.log 'SLVT share' $$(CHECK_PYTHON) scripts/check_vt.py \
	  --netlist $$(CHECK_BAD)/$(1)_slvt.v --config $$(CHECK_$(1)_CONFIG)
endef
$(foreach level,ipf_bank basalt_ipf,$(eval $(call check_vt_rules,$(level))))

# cell models for simulation, a run-time copy of the platform's in every flavour
$(CHECKS)/models/cells.v: scripts/sim_models.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) scripts/sim_models.py --output $@

# the counter unit with a count that stops at its top instead of wrapping, for the wrap check's selftest
$(CHECKS)/bad/ipf_counters_saturating.sv: rtl/top/ipf_counters.sv
	@mkdir -p $(dir $@)
	sed "s/value <= value + 1'b1;/value <= (\&value) ? value : value + 1'b1;/" $< > $@
	@! cmp -s $< $@ || { echo "$@: the count's increment was not found"; rm -f $@; exit 1; }

# a level's netlist with its stitched chains, written from its DEF
# $(call check_netlist,LEVEL)
define check_netlist
	@mkdir -p $(dir $@)
	CHECK_LEFS="$$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_$(1)_CONFIG) --lefs)" \
	  CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_TCL) scripts/def_to_verilog.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
endef

$(CHECKS)/scan/ipf_bank.v: $(CHECK_ipf_bank_SCAN_DEF) scripts/def_to_verilog.tcl
	$(call check_netlist,ipf_bank)

$(CHECKS)/scan/basalt_ipf.v: $(CHECK_basalt_ipf_SCAN_DEF) scripts/def_to_verilog.tcl
	$(call check_netlist,basalt_ipf)

# final netlists and extracted parasitics of both levels, for flat timing
# $(call check_spef,LEVEL)
define check_spef
	@mkdir -p $(dir $@)
	CHECK_LEFS="$$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_$(1)_CONFIG) --lefs)" \
	  CHECK_RCX_RULES="$$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_$(1)_CONFIG) RCX_RULES)" \
	  CHECK_DEF=$< CHECK_SPEF=$@ $(CHECK_TCL) scripts/extract_spef.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
endef

$(CHECKS)/flat/ipf_bank.v: $(CHECK_ipf_bank_FINAL) scripts/def_to_verilog.tcl
	$(call check_netlist,ipf_bank)

$(CHECKS)/flat/basalt_ipf.v: $(CHECK_basalt_ipf_FINAL) scripts/def_to_verilog.tcl
	$(call check_netlist,basalt_ipf)

$(CHECKS)/flat/ipf_bank.spef: $(CHECK_ipf_bank_FINAL) scripts/extract_spef.tcl
	$(call check_spef,ipf_bank)

$(CHECKS)/flat/basalt_ipf.spef: $(CHECK_basalt_ipf_FINAL) scripts/extract_spef.tcl
	$(call check_spef,basalt_ipf)

CHECK_FLAT_INPUTS := $(addprefix $(CHECKS)/flat/,ipf_bank.v basalt_ipf.v ipf_bank.spef basalt_ipf.spef)

# the flat timing logs and the self-test's bad inputs
FLAT_OUT ?= $(CHECKS)/flat

# the environment of one flat timing session; $(call check_flat_environment,CORNER,LIBRARY VARIABLE)
FLAT_OPEN_ITEMS ?= scripts/open_items.txt
check_flat_environment = FLAT_CORNER=$(1) FLAT_OPEN_ITEMS=$(FLAT_OPEN_ITEMS) FLAT_BANK_SDC=constraints/ipf_bank.sdc FLAT_TOP_SDC=constraints/basalt_ipf.sdc \
  FLAT_BANK_NETLIST=$(CHECKS)/flat/ipf_bank.v FLAT_TOP_NETLIST=$(CHECKS)/flat/basalt_ipf.v \
  FLAT_BANK_SPEF=$(CHECKS)/flat/ipf_bank.spef FLAT_TOP_SPEF=$(CHECKS)/flat/basalt_ipf.spef \
  FLAT_LIBS="$$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_ipf_bank_CONFIG) $(2)) \
  $$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_basalt_ipf_CONFIG) $(2))"

# each check on a bad input made from a good one; every run must miss the named item
CHECK_BAD_DEF = $(CHECK_ODB) scripts/make_bad_def.py --config $(CHECK_$(1)_CONFIG) --input $(CHECK_$(1)_PLACED)

check-selftest: selftest-floorplan-ipf_bank selftest-floorplan-basalt_ipf selftest-wires-ipf_bank selftest-wires-basalt_ipf selftest-pins selftest-vt-ipf_bank \
  selftest-vt-basalt_ipf selftest-xprop selftest-scan-ipf_bank selftest-scan-basalt_ipf selftest-counters selftest-flat-timing \
  selftest-disk

.PHONY: selftest-floorplan-ipf_bank selftest-floorplan-basalt_ipf selftest-wires-ipf_bank selftest-wires-basalt_ipf selftest-pins selftest-vt-ipf_bank selftest-vt-basalt_ipf

selftest-floorplan-ipf_bank:
	@mkdir -p $(CHECK_BAD)
	$(call CHECK_BAD_DEF,ipf_bank) --output $(CHECK_BAD)/bank_pin.def --move-pin slot_valid east > $(CHECK_BAD)/bank_pin.make.log 2>&1
	$(call CHECK_BAD_DEF,ipf_bank) --output $(CHECK_BAD)/bank_mirror.def --mirror fakeram_256x128 1 > $(CHECK_BAD)/bank_mirror.make.log 2>&1
	$(call CHECK_BAD_DEF,ipf_bank) --output $(CHECK_BAD)/bank_chain.def --cut-chain 'scan_in[1]' 'scan_out[1]' > $(CHECK_BAD)/bank_chain.make.log 2>&1
	printf 'include %s\nexport MAX_ROUTING_LAYER = M7\n' $(abspath $(CHECK_ipf_bank_CONFIG)) > $(CHECK_BAD)/bank_layer.mk
	scripts/expect_miss.sh $(CHECK_BAD)/bank_pin.log 'pins on the north edge' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level ipf_bank --config $(CHECK_ipf_bank_CONFIG) --placed $(CHECK_BAD)/bank_pin.def --synthesized $(CHECK_ipf_bank_SYNTH)
	scripts/expect_miss.sh $(CHECK_BAD)/bank_mirror.log 'pair .* mirrored' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level ipf_bank --config $(CHECK_ipf_bank_CONFIG) --placed $(CHECK_BAD)/bank_mirror.def --synthesized $(CHECK_ipf_bank_SYNTH)
	scripts/expect_miss.sh $(CHECK_BAD)/bank_chain.log 'chain 1 ' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level ipf_bank --config $(CHECK_ipf_bank_CONFIG) --placed $(CHECK_BAD)/bank_chain.def --synthesized $(CHECK_ipf_bank_SYNTH)
	scripts/expect_miss.sh $(CHECK_BAD)/bank_layer.log 'MAX_ROUTING_LAYER' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level ipf_bank --config $(CHECK_BAD)/bank_layer.mk --placed $(CHECK_ipf_bank_PLACED) --synthesized $(CHECK_ipf_bank_SYNTH)

selftest-floorplan-basalt_ipf:
	@mkdir -p $(CHECK_BAD)
	$(call CHECK_BAD_DEF,basalt_ipf) --output $(CHECK_BAD)/top_channel.def --move-inst u_bank3 10 0 > $(CHECK_BAD)/top_channel.make.log 2>&1
	$(call CHECK_BAD_DEF,basalt_ipf) --output $(CHECK_BAD)/top_pin.def --move-pin launch_valid north > $(CHECK_BAD)/top_pin.make.log 2>&1
	$(call CHECK_BAD_DEF,basalt_ipf) --output $(CHECK_BAD)/top_orient.def --mirror ipf_bank 2 > $(CHECK_BAD)/top_orient.make.log 2>&1
	$(call CHECK_BAD_DEF,basalt_ipf) --output $(CHECK_BAD)/top_chain.def --cut-chain 'scan_in[4]' 'scan_out[4]' > $(CHECK_BAD)/top_chain.make.log 2>&1
	$(call CHECK_BAD_DEF,basalt_ipf) --output $(CHECK_BAD)/top_bank_chain.def --disconnect 'u_bank1/scan_in[0]' > $(CHECK_BAD)/top_bank_chain.make.log 2>&1
	$(call CHECK_BAD_DEF,basalt_ipf) --output $(CHECK_BAD)/top_port_registers.def --move-group 'u_return_path.g_port*2*.line*' -150 0 > $(CHECK_BAD)/top_port_registers.make.log 2>&1
	scripts/expect_miss.sh $(CHECK_BAD)/top_channel.log 'channel u_bank2 u_bank3' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_channel.def
	scripts/expect_miss.sh $(CHECK_BAD)/top_pin.log 'pins on the west edge' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_pin.def
	scripts/expect_miss.sh $(CHECK_BAD)/top_orient.log 'banks in one orientation' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_orient.def
	scripts/expect_miss.sh $(CHECK_BAD)/top_chain.log 'chain 4 ' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_chain.def
	scripts/expect_miss.sh $(CHECK_BAD)/top_bank_chain.log 'chain 9 in' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_bank_chain.def
	scripts/expect_miss.sh $(CHECK_BAD)/top_port_registers.log 'fetch port 2 output registers from their pins' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_port_registers.def
	printf 'floorplan basalt_ipf | fetch port 2 output registers from their pins | 60.5 | a miss worse than recorded\n' > $(CHECK_BAD)/open_worse.txt
	scripts/expect_miss.sh $(CHECK_BAD)/top_open_worse.log 'fetch port 2 output registers from their pins' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_port_registers.def --open-items $(CHECK_BAD)/open_worse.txt
	printf 'floorplan basalt_ipf | banks in one orientation | 0 | a met item listed as open\n' > $(CHECK_BAD)/open_met.txt
	sed '/^#/d' scripts/open_items.txt >> $(CHECK_BAD)/open_met.txt
	scripts/expect_miss.sh $(CHECK_BAD)/top_open_met.log 'banks in one orientation' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_basalt_ipf_PLACED) --open-items $(CHECK_BAD)/open_met.txt

# wires above the limit show only once a level is routed
selftest-wires-ipf_bank:
	@mkdir -p $(CHECK_BAD)
	$(CHECK_ODB) scripts/make_bad_def.py --config $(CHECK_ipf_bank_CONFIG) --input $(CHECK_ipf_bank_FINAL) \
	  --output $(CHECK_BAD)/bank_wire.def --raise-wire M7 > $(CHECK_BAD)/bank_wire.make.log 2>&1
	scripts/expect_miss.sh $(CHECK_BAD)/bank_wire.log 'signal nets routed above M6' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level ipf_bank --config $(CHECK_ipf_bank_CONFIG) --placed $(CHECK_BAD)/bank_wire.def --synthesized $(CHECK_ipf_bank_SYNTH)

selftest-wires-basalt_ipf:
	@mkdir -p $(CHECK_BAD)
	$(CHECK_ODB) scripts/make_bad_def.py --config $(CHECK_basalt_ipf_CONFIG) --input $(CHECK_basalt_ipf_FINAL) \
	  --output $(CHECK_BAD)/top_wire.def --raise-wire M8 > $(CHECK_BAD)/top_wire.make.log 2>&1
	scripts/expect_miss.sh $(CHECK_BAD)/top_wire.log 'signal nets routed above M7' $(CHECK_ODB) scripts/check_floorplan.py \
	  --level basalt_ipf --config $(CHECK_basalt_ipf_CONFIG) --placed $(CHECK_BAD)/top_wire.def

selftest-pins:
	@mkdir -p $(CHECK_BAD)
	$(CHECK_ODB) scripts/make_bad_def.py --config $(CHECK_basalt_ipf_CONFIG) --input $(CHECK_PINS_DEF) \
	  --output $(CHECK_BAD)/pins_swapped.def --swap-pins 'fetch1_rsp_line[7]' 'fetch1_rsp_line[8]' > $(CHECK_BAD)/pins_swapped.make.log 2>&1
	scripts/expect_miss.sh $(CHECK_BAD)/pins_swapped.log 'north-edge order' $(CHECK_PYTHON) scripts/check_pin_order.py \
	  --def $(CHECK_BAD)/pins_swapped.def --order $(CHECK_PIN_ORDER)

# a bar above any disk's size
.PHONY: selftest-disk
selftest-disk:
	scripts/expect_miss.sh $(CHECK_BAD)/disk.log 'disk space' env CI_MIN_FREE_GB=1000000 scripts/check_disk.sh build

include tools/checks.mk

# cells by kind at each stage of both levels, for the record of cell growth
CELL_KINDS_STAGES := synth place cts route
.PHONY: cells selftest-cells

# $(call cell_kinds_source,LEVEL,STAGE)
cell_kinds_source = $(if $(filter synth,$(2)),CELL_KINDS_VERILOG=build/$(1)/synth/$(1).v CELL_KINDS_TOP=$(1),CELL_KINDS_DEF=build/$(1)/$(2)/$(1).def)

define cell_kinds_rules
cells-$(1)-$(2):
	@mkdir -p $$(CHECKS)/cells
	@CELL_KINDS_LEFS="$$$$($$(CHECK_PYTHON) scripts/flow_value.py --config $$(CHECK_$(1)_CONFIG) --lefs)" $$(call cell_kinds_source,$(1),$(2)) \
	  CELL_KINDS_OUT=$$(CHECKS)/cells/$(1)-$(2).txt $$(CHECK_TCL) scripts/cell_kinds.tcl > $$(CHECKS)/cells/$(1)-$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(cells|ERROR)' $$(CHECKS)/cells/$(1)-$(2).log | sed 's/^/$(1) $(2): /'; exit $$$$status

cells: cells-$(1)-$(2)
endef
$(foreach level,ipf_bank basalt_ipf,$(foreach stage,$(CELL_KINDS_STAGES),$(eval $(call cell_kinds_rules,$(level),$(stage)))))

# a bank DEF with one buffer under a name that no rule knows; the count must stop with exit 2
selftest-cells:
	@mkdir -p $(CHECK_BAD)
	sed 's/scan_out_buffer_0 /scan_out_spare_0 /g' $(CHECK_ipf_bank_PLACED) > $(CHECK_BAD)/bank_cells.def
	@CELL_KINDS_LEFS="$$($(CHECK_PYTHON) scripts/flow_value.py --config $(CHECK_ipf_bank_CONFIG) --lefs)" \
	  CELL_KINDS_DEF=$(CHECK_BAD)/bank_cells.def $(CHECK_TCL) scripts/cell_kinds.tcl > $(CHECK_BAD)/bank_cells.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 2 ] && grep -q '^ERROR unclassified scan_out_spare_0 ' $(CHECK_BAD)/bank_cells.log; then \
	    echo "selftest ok: bank_cells.log: $$(grep -m1 '^ERROR unclassified' $(CHECK_BAD)/bank_cells.log)"; \
	  else echo "selftest FAIL: bank_cells.log: exit $$status"; tail -3 $(CHECK_BAD)/bank_cells.log; exit 1; fi
