# Brookings-RPE: RTL to placed layout of rpe_bank and rpe_top, and the checks.
# Every rule runs from the root of the checkout.

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
include scripts/checks.mk

TOP_CONFIG  := signoff/rpe_top.toml
BANK_CONFIG := signoff/rpe_bank.toml

.PHONY: all model bench mutants ci signoff clean

all: bank-place top-place

# Murphi models of the bank pipeline and the configuration crossing (outside CI)
model:
	$(MAKE) -C model

# testbench, lock and design description
bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(TOP_CONFIG) --only mutants

# what CI runs on every landing; the last line is printed only when every step passed
CI_STEPS := bench bank-ci top-early top-check
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf build/rpe_bank build/rpe_top build/signoff
