# Release 1.4: the 1.25 GHz speed grade of revision 2. The grade is built
# again from synthesis, in a folder of its own, by the scripts of the 1.0
# flow and the spare and decap stages of 1.2, with the settings below; the
# files of 1.0 to 1.3 build as before. Included by the Makefile after
# flow/rev2.mk; every rule runs from the root of the checkout.

GRADE_BUILD  ?= build/grade
GRADE_BANK   := $(GRADE_BUILD)/rpe_bank
GRADE_TOP    := $(GRADE_BUILD)/rpe_top
GRADE_SPARE  := $(GRADE_BUILD)/spare

# the grade's settings: the core clock in ps (func and bist; the SDCs read
# it from RPE_CORE_PERIOD), and the register files' power for the drop,
# the specification's at 1.125 GHz scaled with the clock
GRADE_PERIOD      := 800.0
GRADE_PERIOD_NS   := 0.8
GRADE_MACRO_POWER := fakeregfile_128x64 0.004444 fakeregfile_32x46 0.001667

# Spare groups keep the 1.2 mix. The reach of a fix shrinks with the
# slack at 800 ps, so the groups sit closer (make grade-spare-plan).
GRADE_SPARE_REACH_BANK := 19.4
GRADE_SPARE_REACH_TOP  := 26.3
GRADE_SPARE_PITCH_BANK := 17
GRADE_SPARE_PITCH_TOP  := 19

# Every stage of the grade runs in a make of its own, with the 1.0 and 1.2
# rules pointed at the grade's folders and sources. Synthesis follows a
# copy of the period that is rewritten only when it changes; the spare
# stages keep their own copy of their settings.
GRADE_SETTINGS := $(GRADE_BUILD)/grade.settings
GRADE_VARS = RPE_CORE_PERIOD=$(GRADE_PERIOD) \
             BANK=$(GRADE_BANK) BANK_RTL="$(REV2_BANK_FILES)" BANK_SYNTH_SETTINGS=$(GRADE_SETTINGS) \
             BANK_MACRO_POWER="$(GRADE_MACRO_POWER)" \
             TOP_BUILD=$(GRADE_TOP) TOP_RTL="$$(echo $(REV2_TOP_RTL))" TOP_SYNTH_SETTINGS=$(GRADE_SETTINGS) \
             TOP_BANK_VIEWS=$(GRADE_SPARE)/rpe_bank/abstract TOP_BANK_GDS=$(GRADE_SPARE)/rpe_bank/final.gds \
             SPARE_BUILD=$(GRADE_SPARE) SPARE_BANK_START=$(GRADE_BANK) SPARE_TOP_START=$(GRADE_TOP) \
             SPARE_BANK_PITCH=$(GRADE_SPARE_PITCH_BANK) SPARE_TOP_PITCH=$(GRADE_SPARE_PITCH_TOP) \
             SPARE_REACH_BANK=$(GRADE_SPARE_REACH_BANK) SPARE_REACH_TOP=$(GRADE_SPARE_REACH_TOP) \
             BANK_LIMITS=signoff/rpe_bank_1250mhz.limits.toml BANK_EARLY_CONFIG=signoff/rpe_bank_1250mhz.toml \
             TOP_EARLY_CONFIG=signoff/rpe_top_1250mhz.toml
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-settings grade-bank grade-bank-% grade-spare-bank grade-top grade-top-% grade-spare-top grade

grade-settings: rev2-src
	mkdir -p $(GRADE_BUILD)
	echo 'RPE_CORE_PERIOD=$(GRADE_PERIOD)' > $(GRADE_SETTINGS).new
	if cmp -s $(GRADE_SETTINGS).new $(GRADE_SETTINGS); then rm $(GRADE_SETTINGS).new; else mv $(GRADE_SETTINGS).new $(GRADE_SETTINGS); fi

# the bank: synthesis to the routed layout, then its spare groups and decap
grade-bank: grade-settings
	$(GRADE_MAKE) bank
grade-bank-%: grade-settings
	$(GRADE_MAKE) bank-$*
grade-spare-bank: grade-bank
	$(GRADE_MAKE) spare-bank

# the top with eight copies of the grade's bank, then its spare groups and decap
grade-top: grade-spare-bank
	$(GRADE_MAKE) top-gds top-picture
grade-top-%: grade-settings
	$(GRADE_MAKE) top-$*
grade-spare-top: grade-top
	$(GRADE_MAKE) spare-top

grade: grade-spare-top

# sign-off of the grade, bank first
.PHONY: grade-bank-signoff grade-top-signoff grade-bench grade-ci grade-checks grade-reach grade-spare-plan \
        grade-timing-reports grade-handoff
grade-bank-signoff: grade-spare-bank
	$(SIGNOFF) run signoff/rpe_bank_1250mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

grade-top-signoff: grade-spare-top
	$(SIGNOFF) run signoff/rpe_top_1250mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Lock, design and testbench of the grade's configurations, under names of
# their own, and the bank's flow through global placement with its
# equivalence, early and floorplan checks, as CI runs them. The top's early
# and outline checks run on the grade's placed top.
grade-bench: rev2-src
	$(SIGNOFF) run signoff/rpe_bank_1250mhz.toml -D run=-bench --only lock,design
	$(SIGNOFF) run signoff/rpe_top_1250mhz.toml -D run=-bench --only lock,design,bench

grade-ci: grade-settings
	$(GRADE_MAKE) bank-ci
	$(GRADE_MAKE) top-early top-check

# The reach of a spare fix at 800 ps, from the slack that nine in ten cells
# keep in the grade's layouts before the spares go in.
grade-spare-plan: grade-top
	mkdir -p $(GRADE_BUILD)/plan
	RPE_CORE_PERIOD=$(GRADE_PERIOD) python3 scripts/spare_plan.py --libs-ss $(LIBS_SS) --rc $(KIT_RC) \
	    --bank-netlist $(GRADE_BANK)/final.v --bank-spef $(GRADE_BANK)/final.spef \
	    --top-netlist $(GRADE_TOP)/final.v --top-spef $(GRADE_TOP)/final.slow.spef \
	    --bank-abstract $(GRADE_SPARE)/rpe_bank/abstract/rpe_bank_slow.lib \
	    --register-files $(GRADE_BANK)/views/fakeregfile_128x64.lib $(GRADE_BANK)/views/fakeregfile_32x46.lib \
	    --out $(GRADE_BUILD)/plan --json $(GRADE_BUILD)/plan/plan.json > $(GRADE_BUILD)/plan/plan.txt \
	    || { cat $(GRADE_BUILD)/plan/plan.txt; exit 1; }
	cat $(GRADE_BUILD)/plan/plan.txt

# The project's own checks on the grade's sign-off outputs, with the
# sources of revision 2, the BIST simulation at the grade's clock, and the
# reach of the grade's spares. The grade keeps the 1.3 outline, so the
# bank's utilization with the cells that sizing adds is reported against
# 53%, not held to the window of the 1.0 outline.
GRADE_CHECKS ?= build/checks-grade
GRADE_SIGNOFF_BANK := build/signoff/rpe_bank_1250mhz
GRADE_SIGNOFF_TOP  := build/signoff/rpe_top_1250mhz
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) CHECK_TB=$(REV2_SRC)/tb CHECK_DESIGN=$(REV2_SRC)/design.json \
                   CHECK_BANK_DESIGN=$(REV2_SRC)/rpe_bank.json \
                   CHECK_BANK_FINAL=$(GRADE_SIGNOFF_BANK)/layout/final.v \
                   CHECK_TOP_FINAL=$(GRADE_SIGNOFF_TOP)/layout/final.v \
                   CHECK_BANK_DEF=$(GRADE_SIGNOFF_BANK)/layout/final.def \
                   CHECK_TOP_DEF=$(GRADE_SIGNOFF_TOP)/layout/final.def \
                   CHECK_BANK_SPEF='$(GRADE_SIGNOFF_BANK)/parasitics/{corner}.spef' \
                   CHECK_TOP_SPEF='$(GRADE_SIGNOFF_TOP)/parasitics/{corner}.spef' \
                   DROP_BANK_ODB=$(GRADE_SPARE)/rpe_bank/final.odb DROP_TOP_ODB=$(GRADE_SPARE)/rpe_top/final.odb \
                   DROP_WORK=$(GRADE_CHECKS)/drop DROP_REPORT=$(GRADE_CHECKS)/drop.txt \
                   DROP_TOP_NETLIST=$(GRADE_SIGNOFF_TOP)/layout/final.v \
                   DROP_BANK_NETLIST=$(GRADE_SIGNOFF_BANK)/layout/final.v \
                   DROP_TOP_SPEF=$(GRADE_SIGNOFF_TOP)/parasitics/TT.spef \
                   DROP_BANK_SPEF=$(GRADE_SIGNOFF_BANK)/parasitics/TT.spef \
                   DROP_BUMPS=$(GRADE_TOP)/3_bumps.csv \
                   BIST_TOP_NETLIST=$(GRADE_SIGNOFF_TOP)/layout/final.v \
                   BIST_BANK_NETLIST=$(GRADE_SIGNOFF_BANK)/layout/final.v \
                   BIST_WORK=$(GRADE_CHECKS)/bist_netlist BIST_REPORT=$(GRADE_CHECKS)/bist_netlist.txt \
                   BIST_RUNS="$(ECO_BIST_RUNS)" BIST_CLOCK_PERIOD=$(GRADE_PERIOD_NS) CHECK_UTILIZATION_REPORTED=1

grade-checks: grade-settings
	$(GRADE_MAKE) checks $(GRADE_CHECK_VARS)
	$(GRADE_MAKE) grade-reach

grade-reach:
	mkdir -p $(GRADE_CHECKS)/reach
	$(SPARE_REACH_RUN) --def $(GRADE_SIGNOFF_BANK)/layout/final.def --bound $(GRADE_SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(GRADE_CHECKS)/reach/rpe_bank.txt \
	    || { cat $(GRADE_CHECKS)/reach/rpe_bank.txt; exit 1; }
	$(SPARE_REACH_RUN) $(GRADE_SPARE)/rpe_bank/abstract/rpe_bank.lef --def $(GRADE_SIGNOFF_TOP)/layout/final.def \
	    --bound $(GRADE_SPARE_REACH_TOP) --kinds $(call spare_kinds,$(SPARE_TOP_CELLS)) > $(GRADE_CHECKS)/reach/rpe_top.txt \
	    || { cat $(GRADE_CHECKS)/reach/rpe_top.txt; exit 1; }
	$(SPARE_STRIP) $(GRADE_SIGNOFF_BANK)/layout/final.def $(GRADE_CHECKS)/reach/rpe_bank_group0.def
	! $(SPARE_REACH_RUN) --def $(GRADE_CHECKS)/reach/rpe_bank_group0.def --bound $(GRADE_SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(GRADE_CHECKS)/reach/rpe_bank_group0.txt
	grep -q "^spare reach FAIL" $(GRADE_CHECKS)/reach/rpe_bank_group0.txt
	cat $(GRADE_CHECKS)/reach/rpe_bank.txt $(GRADE_CHECKS)/reach/rpe_top.txt
	@echo "grade-reach: both levels within the grade's reach; the bank with group 0 alone fails as it must"

# timing reports of the grade in every mode at SS and FF
grade-timing-reports:
	$(MAKE) --no-print-directory timing-reports RPE_CORE_PERIOD=$(GRADE_PERIOD) REPORTS=build/reports-grade \
	    REPORT_BANK_NETLIST=$(GRADE_SIGNOFF_BANK)/layout/final.v REPORT_TOP_NETLIST=$(GRADE_SIGNOFF_TOP)/layout/final.v \
	    REPORT_BANK_SPEF='$(GRADE_SIGNOFF_BANK)/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='$(GRADE_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	    REPORT_REGISTER_FILES="$(GRADE_BANK)/views/fakeregfile_128x64.lib $(GRADE_BANK)/views/fakeregfile_32x46.lib"

# hand-off views of the grade, both levels with their spare lists, in a
# folder that holds nothing else
GRADE_HANDOFF ?= build/handoff-1.4
grade-handoff: grade-settings
	rm -rf $(GRADE_HANDOFF)
	$(GRADE_MAKE) handoff-release HANDOFF=$(GRADE_HANDOFF) HANDOFF_BANK_BUILD=$(GRADE_SPARE)/rpe_bank \
	    HANDOFF_TOP_BUILD=$(GRADE_SPARE)/rpe_top TOP_ABSTRACT=$(GRADE_SPARE)/rpe_top/abstract HANDOFF_SPARES=1
