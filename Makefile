# Brookings-RPE: RTL to routed GDS and hand-off views of rpe_bank and rpe_top, and the checks.
# Every rule runs from the root of the checkout.

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
include scripts/checks.mk
include scripts/drop.mk
include scripts/reports.mk
include scripts/bist.mk
include eco/eco.mk
include flow/spare.mk
include eco/rev2.mk
include eco/3way.mk
include eco/tap.mk
include flow/rev2.mk
include flow/grade.mk
include flow/recovery.mk
include flow/3way.mk
include flow/tap.mk
include scripts/plan_timing.mk
include flow/handoff.mk
include scripts/survivors.mk
include scripts/choice_equiv.mk
include tools/final_equiv.mk
include scripts/coupling.mk
include scripts/port_timing.mk

TOP_CONFIG  := signoff/rpe_top.toml
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
BANK_CONFIG := signoff/rpe_bank.toml

.PHONY: all model bench function mutants ci signoff signoff-1.5 signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 clean

# both levels to GDS, with the bank's LEF and Liberty views, netlists and parasitics
all: bank bank-views top-gds

# Release 2.1: the three-way derivative with the TAP mended, the sign-off
# command on its configurations, bank first, then the project's own checks
# and reports on the same layouts (flow/tap.mk). SIGNOFF_FLAGS=--release
# makes it the release run. make signoff-3way repeats release 2.0's, and
# make signoff-1.6 gives release 1.6.
signoff: signoff-2.1

# Release 1.5: the grade laid out again with its hold padding and repair
# cells removed, the sign-off command on its configurations, bank first,
# then the project's own checks and the timing reports of the same
# layouts.
signoff-1.5:
	$(MAKE) recovery-bank-signoff
	$(MAKE) recovery-top-signoff
	$(MAKE) recovery-checks
	$(MAKE) recovery-timing-reports

# Release 1.4: the 1.25 GHz grade of revision 2, built from synthesis
signoff-1.4:
	$(MAKE) grade-bank-signoff
	$(MAKE) grade-top-signoff
	$(MAKE) grade-checks
	$(MAKE) grade-timing-reports

# Release 1.3: the 1.0 layouts, the functional ECO of 1.1 on the bank, the
# spare groups and decap of 1.2 on both levels, and revision 2 made by
# metal on both, at 1.125 GHz
signoff-1.3:
	$(MAKE) rev2-bank-signoff
	$(MAKE) rev2-top-signoff
	$(MAKE) rev2-checks
	$(MAKE) rev2-timing-reports

# release 1.2 on its own layouts
signoff-1.2:
	$(MAKE) spare-bank-signoff
	$(MAKE) spare-top-signoff
	$(MAKE) spare-checks
	$(MAKE) spare-timing-reports

# release 1.1 on its own layouts
signoff-1.1:
	$(MAKE) eco-bank-signoff
	$(MAKE) eco-top-signoff
	$(MAKE) eco-checks
	$(MAKE) eco-timing-reports

# the same for release 1.0 on its own layouts
signoff-1.0:
	$(MAKE) bank-signoff
	$(MAKE) top-signoff
	$(MAKE) checks
	$(MAKE) timing-reports

# Murphi models of the bank pipeline and the configuration crossing (outside CI)
model:
	$(MAKE) -C model

# testbench, lock and design description
bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(TOP_CONFIG) --only mutants

# the bench with its coverage and mutants, as CI runs it
function:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants

# What CI runs on every landing; the last line is printed only when every
# step passed. The testbenches are those of releases 1.6 and 2.1, with the
# coverage and mutants of 2.1 and the new TAP tests failing on the released
# RTL, then the derivative's way choice and survivor proofs; those of the
# released RTL, which the lock holds unchanged, run with make function and
# in every sign-off.
CI_STEPS := tap-bench tap-bench-before 3way-ci 3way-choice-equiv 3way-survivors recovery-ci
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf build/rpe_bank build/rpe_top build/eco build/spare build/rev2 build/grade build/signoff
