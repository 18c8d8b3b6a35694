# the whole block's abstract for the chip: LEF and one timing view a corner, each from a session of its own,
# with the bank's own views, not the budget view that the layout flow reads
HANDOFF_THREADS ?= 4
HANDOFF_TOP_VIEWS ?= build/handoff/basalt_ipf
HANDOFF_LOGS ?= build/handoff/logs
HANDOFF_TOP_SDC ?= $(TOP_SDC)
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_VIEWS)/basalt_ipf.spef
HANDOFF_FLOW_VARIABLES := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES

.PHONY: handoff-top-abstract
handoff-top-abstract:
	@mkdir -p $(HANDOFF_TOP_VIEWS) $(HANDOFF_LOGS)
	@eval "$$($(TOP_ORFS) TOP_BANK_SLOW_VIEW=$(abspath build/ipf_bank/abstract/ipf_bank_slow.lib) $(addprefix print-,$(HANDOFF_FLOW_VARIABLES)) | sed -E 's/^([A-Z_]+): (.*)$$/export \1="\2"/')"; \
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$$SLOW_LIB_FILES" ;; \
	    fast) libs="$$FAST_LIB_FILES" ;; \
	    typical) libs="$$TC_NLDM_LIB_FILES $(abspath build/ipf_bank/abstract/ipf_bank_typical.lib) $$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib" ;; \
	  esac; \
	  ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(abspath $(HANDOFF_TOP_VIEWS)) \
	    ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(abspath $(HANDOFF_TOP_SDC)) ABSTRACT_SPEF=$(abspath $(HANDOFF_TOP_SPEF)) \
	    /usr/bin/time -v $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) flow/basalt_ipf/abstract.tcl \
	    > $(HANDOFF_LOGS)/abstract_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/abstract_$$corner.log; exit 1; }; \
	  grep -h "^abstract" $(HANDOFF_LOGS)/abstract_$$corner.log; \
	done
