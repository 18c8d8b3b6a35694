# views for chip integration
HANDOFF := $(BUILD)/handoff
handoff: ci-flow
	$(MAKE) --no-print-directory check-flat-timing
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ipf_bank $(HANDOFF)/basalt_ipf
	cp $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.v $(BANK)/route/ipf_bank.spef $(HANDOFF)/ipf_bank/
	cp $(BANK)/abstract/ipf_bank.lef $(BANK)/abstract/ipf_bank_*.lib $(HANDOFF)/ipf_bank/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP)/route/basalt_ipf.spef $(HANDOFF)/basalt_ipf/
	cp constraints/ipf_bank.sdc $(HANDOFF)/ipf_bank/
	cp constraints/basalt_ipf.sdc flow/basalt_ipf/pin_order.txt $(HANDOFF)/basalt_ipf/
	cp doc/budgets.rst doc/integration.rst doc/interface.rst $(HANDOFF)/
	cp $(CHECKS)/flat/slow.log $(CHECKS)/flat/fast.log $(HANDOFF)/
	ls -R $(HANDOFF)
