# equivalence of each level's last netlist to the rtl
# the checker refuses paths through a link, and build/ is one
EQUIVALENCE_DIR := $(shell readlink -f build)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 1200
EQUIVALENCE_PYTHON ?= python3
EQUIVALENCE_BAD_GATE ?= AND2x2:OR2x2

# the flow's outputs are no prerequisites, so that a check never starts the flow
EQUIVALENCE_RUN = GATESYN="$(GATESYN)" LAYPNR="$(LAYPNR)" EQCHECK="$(EQCHECK)" EQUIVALENCE_PYTHON="$(EQUIVALENCE_PYTHON)" \
  EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) \
  EQUIVALENCE_SCAN_ENABLE=scan_en EQUIVALENCE_SCAN_OUTPUTS=scan_out

# $(call flow_libraries,ORFS CALL) the slow libraries that the flow times with
flow_libraries = $$($(1) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

.PHONY: equivalence-ipf_bank equivalence-basalt_ipf ci-equivalence equivalence-selftest

equivalence-ipf_bank:
	$(EQUIVALENCE_RUN) EQUIVALENCE_RESULTS=$(BANK_RESULTS) EQUIVALENCE_LIBRARIES="$(call flow_libraries,$(BANK_ORFS))" \
	  tools/equivalence.sh ipf_bank $(EQUIVALENCE_DIR)/ipf_bank

equivalence-basalt_ipf:
	$(EQUIVALENCE_RUN) EQUIVALENCE_RESULTS=$(TOP_RESULTS) EQUIVALENCE_LIBRARIES="$(call flow_libraries,$(TOP_ORFS))" \
	  tools/equivalence.sh basalt_ipf $(EQUIVALENCE_DIR)/basalt_ipf

ci-equivalence:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-ipf_bank || status=1; \
	$(MAKE) --no-print-directory equivalence-basalt_ipf || status=1; \
	exit $$status

# one gate of the bank's last netlist changed in function, which the proof must find
equivalence-selftest:
	$(EQUIVALENCE_RUN) EQUIVALENCE_RESULTS=$(BANK_RESULTS) EQUIVALENCE_LIBRARIES="$(call flow_libraries,$(BANK_ORFS))" \
	  tools/equivalence.sh ipf_bank $(EQUIVALENCE_DIR)/selftest $(EQUIVALENCE_BAD_GATE)
