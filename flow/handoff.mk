# Included by the Makefile; every rule runs from the root of the checkout.

.PHONY: handoff

# hand-off views for chip integration, collected in one folder
HANDOFF := build/handoff
handoff: all top-report
	mkdir -p $(HANDOFF)/rpe_bank $(HANDOFF)/rpe_top
	cp build/rpe_bank/final.gds build/rpe_bank/final.v build/rpe_bank/final.spef $(HANDOFF)/rpe_bank/
	cp build/rpe_bank/abstract/rpe_bank.lef build/rpe_bank/abstract/rpe_bank_*.lib $(HANDOFF)/rpe_bank/
	cp constraints/rpe_bank.sdc $(HANDOFF)/rpe_bank/
	cp build/rpe_top/final.gds build/rpe_top/final.def build/rpe_top/final.v build/rpe_top/final.*.spef $(HANDOFF)/rpe_top/
	cp build/rpe_top/5_place.chains.csv $(HANDOFF)/rpe_top/scan_chains.csv
	cp constraints/rpe_top.sdc $(HANDOFF)/rpe_top/
