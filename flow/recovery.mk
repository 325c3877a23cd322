# Release 1.5: the 1.25 GHz grade with its hold padding and repair cells
# taken out at their cause. The same part as 1.4, laid out again from the
# grade's synthesis by the project's flow scripts with the settings below,
# in a folder of its own; the files of 1.0 to 1.4 build as before.
# Included by the Makefile after flow/grade.mk; every rule runs from the
# root of the checkout.

RECOVERY_BUILD ?= build/recovery
REC_BANK       := $(RECOVERY_BUILD)/rpe_bank
REC_TOP        := $(RECOVERY_BUILD)/rpe_top
REC_SPARE      := $(RECOVERY_BUILD)/spare

# The settings of 1.5 (doc/plan.rst, "1.25 GHz grade, area and power
# recovery"):
# - the register files hang two levels of the clock tree above the leaves,
#   so that they are clocked ahead of the registers that write them;
# - the hook file holds the router's own settings: no buffering against
#   crosstalk, and hold repair that pads only the ends that miss;
# - the repair after global routing reads the constraints again on the
#   estimated wires, so that the port delays count from the reference
#   register that sign-off picks on wires.
REC_FILE_CLOCK_LEVELS := 2
REC_HOOKS             := tools/recovery_hooks.tcl
REC_SDC_ON_WIRES      := 1

# The routed top's ECO stage repairs hold below 8 ps on the extracted
# wires, with the constraints read again on them. On the first layout of
# 1.5 sign-off read +1.2 ps on scan_in[1], whose input delay counts from a
# reference register: sign-off took a lockup latch 5 ps later than the
# router's reference, which takes edge-triggered registers only.
REC_TOP_ECO_HOLD := 8

# The top's hold is repaired on the extracted wires alone, not after the
# tree or on the global routes, whose estimates read the west edge's
# clocks late.
REC_TOP_EARLY_HOLD := 0

# Spare groups keep the 1.2 mix, with the pitch that the reach of 1.5's
# own timing asks (make recovery-spare-plan).
REC_SPARE_REACH_BANK := 16.9
REC_SPARE_REACH_TOP  := 50.2
REC_SPARE_PITCH_BANK := 14
REC_SPARE_PITCH_TOP  := 50

# The window of the register files' clock lead over the mean arrival at
# the registers, in ps, at SS and at FF (make recovery-file-clock).
REC_LEAD_SS := 20 85
REC_LEAD_FF := 10 45

# Every stage runs in a make of its own, with the rules of 1.0, 1.2 and
# 1.4 pointed at the folders of 1.5 and at the grade's syntheses.
REC_VARS = $(GRADE_VARS) \
           BANK=$(REC_BANK) BANK_NETLIST=$(GRADE_BANK)/synth/synth.v \
           BANK_FILE_CLOCK_LEVELS=$(REC_FILE_CLOCK_LEVELS) \
           LAYOUT_HOOKS=$(REC_HOOKS) LAYOUT_SDC_ON_WIRES=$(REC_SDC_ON_WIRES) TOP_ECO_HOLD=$(REC_TOP_ECO_HOLD) \
           TOP_EARLY_HOLD=$(REC_TOP_EARLY_HOLD) \
           TOP_BUILD=$(REC_TOP) TOP_NETLIST=$(GRADE_TOP)/synth/synth.v \
           TOP_BANK_VIEWS=$(REC_SPARE)/rpe_bank/abstract TOP_BANK_GDS=$(REC_SPARE)/rpe_bank/final.gds \
           SPARE_BUILD=$(REC_SPARE) SPARE_BANK_START=$(REC_BANK) SPARE_TOP_START=$(REC_TOP) \
           SPARE_BANK_PITCH=$(REC_SPARE_PITCH_BANK) SPARE_TOP_PITCH=$(REC_SPARE_PITCH_TOP) \
           SPARE_REACH_BANK=$(REC_SPARE_REACH_BANK) SPARE_REACH_TOP=$(REC_SPARE_REACH_TOP) \
           BANK_EARLY_CONFIG=signoff/rpe_bank_1250mhz_recovery.toml \
           TOP_EARLY_CONFIG=signoff/rpe_top_1250mhz_recovery.toml
REC_MAKE = $(MAKE) --no-print-directory $(REC_VARS)

.PHONY: recovery-synth recovery-bank recovery-bank-% recovery-spare-bank recovery-top recovery-top-% \
        recovery-spare-top recovery

# the grade's syntheses, the top's against the grade's bank views
recovery-synth: grade-settings
	$(GRADE_MAKE) bank-synth
	$(MAKE) --no-print-directory grade-spare-bank
	$(GRADE_MAKE) top-synth

# the bank: the grade's netlist to the routed layout, then spares and decap
recovery-bank: recovery-synth
	$(REC_MAKE) bank
recovery-bank-%: recovery-synth
	$(REC_MAKE) bank-$*
recovery-spare-bank: recovery-bank
	$(REC_MAKE) spare-bank

# the top with eight copies of the bank of 1.5, then spares and decap
recovery-top: recovery-spare-bank
	mkdir -p $(REC_TOP)
	$(REC_MAKE) top-gds top-picture
recovery-top-%: recovery-synth
	mkdir -p $(REC_TOP)
	$(REC_MAKE) top-$*
recovery-spare-top: recovery-top
	$(REC_MAKE) spare-top

recovery: recovery-spare-top

# sign-off of 1.5, bank first
.PHONY: recovery-bank-signoff recovery-top-signoff recovery-bench recovery-ci recovery-spare-plan recovery-checks \
        recovery-reach recovery-file-clock recovery-accounting recovery-timing-reports recovery-handoff
recovery-bank-signoff: recovery-spare-bank
	$(SIGNOFF) run signoff/rpe_bank_1250mhz_recovery.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

recovery-top-signoff: recovery-spare-top
	$(SIGNOFF) run signoff/rpe_top_1250mhz_recovery.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Lock, design and testbench of the configurations of 1.5, under names of
# their own, and the bank's flow through global placement with its
# equivalence, early and floorplan checks, as CI runs them.
recovery-bench: rev2-src
	$(SIGNOFF) run signoff/rpe_bank_1250mhz_recovery.toml -D run=-bench --only lock,design
	$(SIGNOFF) run signoff/rpe_top_1250mhz_recovery.toml -D run=-bench --only lock,design,bench

recovery-ci: grade-settings
	$(GRADE_MAKE) bank-synth
	$(REC_MAKE) bank-ci

# the reach of a spare fix at 800 ps, from the layouts of 1.5 before the spares
recovery-spare-plan: recovery-top
	$(REC_MAKE) bank-final top-report
	mkdir -p $(RECOVERY_BUILD)/plan
	RPE_CORE_PERIOD=$(GRADE_PERIOD) python3 scripts/spare_plan.py --libs-ss $(LIBS_SS) --rc $(KIT_RC) \
	    --bank-netlist $(REC_BANK)/final.v --bank-spef $(REC_BANK)/final.spef \
	    --top-netlist $(REC_TOP)/final.v --top-spef $(REC_TOP)/final.slow.spef \
	    --bank-abstract $(REC_SPARE)/rpe_bank/abstract/rpe_bank_slow.lib \
	    --register-files $(REC_BANK)/views/fakeregfile_128x64.lib $(REC_BANK)/views/fakeregfile_32x46.lib \
	    --out $(RECOVERY_BUILD)/plan --json $(RECOVERY_BUILD)/plan/plan.json > $(RECOVERY_BUILD)/plan/plan.txt \
	    || { cat $(RECOVERY_BUILD)/plan/plan.txt; exit 1; }
	cat $(RECOVERY_BUILD)/plan/plan.txt

# The project's own checks on the sign-off outputs of 1.5. The bank's
# utilization is held to the window of 1.0 to 1.3 again.
REC_CHECKS ?= build/checks-recovery
REC_SIGNOFF_BANK := build/signoff/rpe_bank_1250mhz_recovery
REC_SIGNOFF_TOP  := build/signoff/rpe_top_1250mhz_recovery
REC_CHECK_VARS = CHECKS=$(REC_CHECKS) CHECK_TB=$(REV2_SRC)/tb CHECK_DESIGN=$(REV2_SRC)/design.json \
                 CHECK_BANK_DESIGN=$(REV2_SRC)/rpe_bank.json \
                 CHECK_BANK_FINAL=$(REC_SIGNOFF_BANK)/layout/final.v \
                 CHECK_TOP_FINAL=$(REC_SIGNOFF_TOP)/layout/final.v \
                 CHECK_BANK_DEF=$(REC_SIGNOFF_BANK)/layout/final.def \
                 CHECK_TOP_DEF=$(REC_SIGNOFF_TOP)/layout/final.def \
                 CHECK_BANK_SPEF='$(REC_SIGNOFF_BANK)/parasitics/{corner}.spef' \
                 CHECK_TOP_SPEF='$(REC_SIGNOFF_TOP)/parasitics/{corner}.spef' \
                 DROP_BANK_ODB=$(REC_SPARE)/rpe_bank/final.odb DROP_TOP_ODB=$(REC_SPARE)/rpe_top/final.odb \
                 DROP_WORK=$(REC_CHECKS)/drop DROP_REPORT=$(REC_CHECKS)/drop.txt \
                 DROP_TOP_NETLIST=$(REC_SIGNOFF_TOP)/layout/final.v \
                 DROP_BANK_NETLIST=$(REC_SIGNOFF_BANK)/layout/final.v \
                 DROP_TOP_SPEF=$(REC_SIGNOFF_TOP)/parasitics/TT.spef \
                 DROP_BANK_SPEF=$(REC_SIGNOFF_BANK)/parasitics/TT.spef \
                 DROP_BUMPS=$(REC_TOP)/3_bumps.csv \
                 BIST_TOP_NETLIST=$(REC_SIGNOFF_TOP)/layout/final.v \
                 BIST_BANK_NETLIST=$(REC_SIGNOFF_BANK)/layout/final.v \
                 BIST_WORK=$(REC_CHECKS)/bist_netlist BIST_REPORT=$(REC_CHECKS)/bist_netlist.txt \
                 BIST_RUNS="$(ECO_BIST_RUNS)" BIST_CLOCK_PERIOD=$(GRADE_PERIOD_NS)

recovery-checks: grade-settings
	$(REC_MAKE) checks $(REC_CHECK_VARS)
	$(MAKE) --no-print-directory recovery-reach recovery-file-clock recovery-accounting

# spare reach of 1.5, with the bounds re-derived from its own timing
recovery-reach:
	mkdir -p $(REC_CHECKS)/reach
	$(SPARE_REACH_RUN) --def $(REC_SIGNOFF_BANK)/layout/final.def --bound $(REC_SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(REC_CHECKS)/reach/rpe_bank.txt \
	    || { cat $(REC_CHECKS)/reach/rpe_bank.txt; exit 1; }
	$(SPARE_REACH_RUN) $(REC_SPARE)/rpe_bank/abstract/rpe_bank.lef --def $(REC_SIGNOFF_TOP)/layout/final.def \
	    --bound $(REC_SPARE_REACH_TOP) --kinds $(call spare_kinds,$(SPARE_TOP_CELLS)) > $(REC_CHECKS)/reach/rpe_top.txt \
	    || { cat $(REC_CHECKS)/reach/rpe_top.txt; exit 1; }
	cat $(REC_CHECKS)/reach/rpe_bank.txt $(REC_CHECKS)/reach/rpe_top.txt

# the register files' clock lead on the bank of 1.5 as sign-off extracted
# it, in every mode at SS and FF, and once against a window that no lead of
# 1.5 meets, which must fail
REC_FILE_CLOCK = RPE_CORE_PERIOD=$(GRADE_PERIOD) python3 scripts/file_clock.py \
    --netlist $(REC_SIGNOFF_BANK)/layout/final.v --spef '$(REC_SIGNOFF_BANK)/parasitics/{corner}.spef' \
    --sdc $(BANK_SDC) --libs-ss $(LIBS_SS) --libs-ff $(LIBS_FF) \
    --register-files $(REC_BANK)/views/fakeregfile_128x64.lib $(REC_BANK)/views/fakeregfile_32x46.lib
recovery-file-clock:
	mkdir -p $(REC_CHECKS)/selftest
	$(REC_FILE_CLOCK) --window-ss $(REC_LEAD_SS) --window-ff $(REC_LEAD_FF) --out $(REC_CHECKS)/file_clock \
	    > $(REC_CHECKS)/file_clock.txt || { cat $(REC_CHECKS)/file_clock.txt; exit 1; }
	! $(REC_FILE_CLOCK) --window-ss -5 0 --window-ff -5 0 --modes func --out $(REC_CHECKS)/selftest/file_clock \
	    > $(REC_CHECKS)/selftest/file_clock.txt
	grep -q "^file clock FAIL: 28 register-file clock pins outside the window or paths missed" \
	    $(REC_CHECKS)/selftest/file_clock.txt
	cat $(REC_CHECKS)/file_clock.txt

# the cells that the flow adds, by stage and purpose, at both levels of
# 1.4 and 1.5, and the hold cells of 1.5 against half of 1.4's
recovery-accounting: grade-settings
	$(MAKE) --no-print-directory grade recovery
	mkdir -p $(REC_CHECKS)/accounting
	for release in grade recovery; do \
	    build=$(GRADE_BUILD); [ $$release = recovery ] && build=$(RECOVERY_BUILD); \
	    python3 scripts/cell_accounting.py --level bank --build $$build/rpe_bank --spare $$build/spare/rpe_bank \
	        --synth $(GRADE_BANK)/synth/synth.v --json $(REC_CHECKS)/accounting/$${release}_bank.json \
	        > $(REC_CHECKS)/accounting/$${release}_bank.txt || exit 1; \
	    python3 scripts/cell_accounting.py --level top --build $$build/rpe_top --spare $$build/spare/rpe_top \
	        --synth $(GRADE_TOP)/synth/synth.v --json $(REC_CHECKS)/accounting/$${release}_top.json \
	        > $(REC_CHECKS)/accounting/$${release}_top.txt || exit 1; \
	done
	python3 scripts/cell_accounting.py --level bank --build tests/cases/accounting --synth tests/cases/accounting/synth.v \
	    > $(REC_CHECKS)/accounting/selftest.txt 2>&1; test $$? -ne 0
	grep -q "declares 4, 3 entries read" $(REC_CHECKS)/accounting/selftest.txt
	python3 scripts/hold_halved.py $(REC_CHECKS)/accounting > $(REC_CHECKS)/accounting/hold.txt \
	    || { cat $(REC_CHECKS)/accounting/hold.txt; exit 1; }
	cat $(REC_CHECKS)/accounting/hold.txt

# timing reports of 1.5 in every mode at SS and FF
recovery-timing-reports:
	$(MAKE) --no-print-directory timing-reports RPE_CORE_PERIOD=$(GRADE_PERIOD) REPORTS=build/reports-recovery \
	    REPORT_BANK_NETLIST=$(REC_SIGNOFF_BANK)/layout/final.v REPORT_TOP_NETLIST=$(REC_SIGNOFF_TOP)/layout/final.v \
	    REPORT_BANK_SPEF='$(REC_SIGNOFF_BANK)/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='$(REC_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	    REPORT_REGISTER_FILES="$(REC_BANK)/views/fakeregfile_128x64.lib $(REC_BANK)/views/fakeregfile_32x46.lib"

# hand-off views of 1.5 (flow/handoff.mk)
recovery-handoff: handoff-1.5
