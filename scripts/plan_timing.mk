# Included by the Makefile after flow/grade.mk; every rule runs from the
# root of the checkout.

# failing endpoints of the 1.3 sign-off netlists at the grade's core clock,
# by path class: the bank, the top with the banks' views, and flat
PLAN_TIMING        ?= build/grade/plan_timing
PLAN_TIMING_PERIOD ?= $(GRADE_PERIOD)
PLAN_TIMING_RUNS   ?= bank top flat
PLAN_BANK_NETLIST  ?= build/signoff/rpe_bank_rev2/layout/final.v
PLAN_TOP_NETLIST   ?= build/signoff/rpe_top_rev2/layout/final.v
PLAN_BANK_SPEF     ?= build/signoff/rpe_bank_rev2/parasitics/{corner}.spef
PLAN_TOP_SPEF      ?= build/signoff/rpe_top_rev2/parasitics/{corner}.spef
PLAN_BANK_VIEWS    ?= $(REV2_BANK)/abstract
PLAN_TIMING_MARGIN ?= 0

.PHONY: grade-plan-timing

grade-plan-timing:
	test -n "$(PLAN_TIMING_PERIOD)"
	python3 scripts/path_classes.py run --period $(PLAN_TIMING_PERIOD) --margin $(PLAN_TIMING_MARGIN) --runs $(PLAN_TIMING_RUNS) \
	    --bank-netlist $(PLAN_BANK_NETLIST) --top-netlist $(PLAN_TOP_NETLIST) \
	    --bank-spef "$(PLAN_BANK_SPEF)" --top-spef "$(PLAN_TOP_SPEF)" \
	    --bank-sdc constraints/rpe_bank.sdc --top-sdc constraints/rpe_top.sdc \
	    --views-ss $(PLAN_BANK_VIEWS)/rpe_bank_slow.lib --views-ff $(PLAN_BANK_VIEWS)/rpe_bank_fast.lib \
	    --libs-ss $(LIBS_SS) --libs-ff $(LIBS_FF) --register-files $(REPORT_REGISTER_FILES) \
	    --timer "$(REPORT_TIMER)" --jobs $(REPORT_JOBS) --out $(PLAN_TIMING)

# the same classes on the grade's sign-off outputs, with every setup
# endpoint under 40 ps of slack, for the record of the grade's closure
GRADE_CLASSES        ?= build/grade/path_classes
GRADE_CLASSES_MARGIN ?= 40
.PHONY: grade-path-classes
grade-path-classes:
	$(MAKE) --no-print-directory grade-plan-timing PLAN_TIMING=$(GRADE_CLASSES) \
	    PLAN_BANK_NETLIST=$(GRADE_SIGNOFF_BANK)/layout/final.v PLAN_TOP_NETLIST=$(GRADE_SIGNOFF_TOP)/layout/final.v \
	    PLAN_BANK_SPEF='$(GRADE_SIGNOFF_BANK)/parasitics/{corner}.spef' \
	    PLAN_TOP_SPEF='$(GRADE_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	    PLAN_BANK_VIEWS=$(GRADE_SPARE)/rpe_bank/abstract PLAN_TIMING_MARGIN=$(GRADE_CLASSES_MARGIN) \
	    REPORT_REGISTER_FILES="$(GRADE_BANK)/views/fakeregfile_128x64.lib $(GRADE_BANK)/views/fakeregfile_32x46.lib"
