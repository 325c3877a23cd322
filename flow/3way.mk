# The three-way derivative (release 2.0 in the making): revision 2 with a
# third way in the /24 and /16 tables, at the core clock of 1.125 GHz, laid
# out in a folder of its own by the project's flow scripts with the
# settings below. The two-way releases build as before. Included by the
# Makefile after flow/recovery.mk; every rule runs from the root of the
# checkout.

THREEWAY_BANK  := $(THREEWAY_BUILD)/rpe_bank
THREEWAY_TOP   := $(THREEWAY_BUILD)/rpe_top
THREEWAY_SPARE := $(THREEWAY_BUILD)/spare

THREEWAY_BANK_FILES = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(THREEWAY_SRC)/rpe_bank.json)
THREEWAY_TOP_RTL    = $(THREEWAY_SRC)/rtl/rpe_pkg.sv $$(ls $(THREEWAY_SRC)/rtl/*.sv | grep -v /rpe_pkg.sv)

# Bank outline (doc/plan.rst, "Three-way derivative"): the ten register
# files in one row along the south edge with five pin channels, and the
# height from 53% utilization.
THREEWAY_BANK_WIDTH  := 119.988
THREEWAY_BANK_HEIGHT := 103.68

# Cells that the stages after global placement add, counted by the
# floorplan check as hold buffers of the same area.
THREEWAY_HOLD_RESERVE := 2690

# What release 1.5 learned, as the plan applies it: register files two
# tree levels above the leaves, the hook file of 1.5, constraints read
# again on estimated and extracted wires, and the top's hold repaired once
# on the extracted wires in its routed ECO stage.
THREEWAY_FILE_CLOCK_LEVELS := 2
THREEWAY_HOOKS             := tools/recovery_hooks.tcl
THREEWAY_SDC_ON_WIRES      := 1
THREEWAY_TOP_ECO_HOLD      := 8
THREEWAY_TOP_EARLY_HOLD    := 0

# The bank's tree buffers are sized up where their slew at SS passes the
# tree's aim of 45 ps: the first tree left a BUFx4 above the leaves with
# 144 ps, and nine port registers behind it 46 ps after the mean arrival,
# over sign-off's port skew of 44.4 ps.

# The top's bump lattice is centred on the rows of banks: centred on the
# die, the first top read 1.8024% of drop on VDD at the upper row's north
# edge, against 1.8%, with its wide south strip drawing little current.

# The return merge registers are legalised in a region of the spine's
# last 10 um: in the first top, cells that global placement left in those
# rows pushed 8 of the 126 registers to 11.0 um from the end.
THREEWAY_MERGE_REGION := 10.0

# spare groups of the 1.2 mix, the pitch from the derivative's own reach
THREEWAY_SPARE_REACH_BANK := 31.9
THREEWAY_SPARE_REACH_TOP  := 57.4
THREEWAY_SPARE_PITCH_BANK := 20
THREEWAY_SPARE_PITCH_TOP  := 50

THREEWAY_VARS = BANK=$(THREEWAY_BANK) BANK_RTL="$(THREEWAY_BANK_FILES)" \
                BANK_WIDTH=$(THREEWAY_BANK_WIDTH) BANK_HEIGHT=$(THREEWAY_BANK_HEIGHT) \
                BANK_WAYS=3 BANK_HOLD_RESERVE=$(THREEWAY_HOLD_RESERVE) CHECK_BANK_FILES=10 \
                CHECK_TOP_CONFIG=signoff/rpe_top_3way.toml \
                BANK_FILE_CLOCK_LEVELS=$(THREEWAY_FILE_CLOCK_LEVELS) BANK_CLOCK_SLEW_SIZING=1 \
                LAYOUT_HOOKS=$(THREEWAY_HOOKS) LAYOUT_SDC_ON_WIRES=$(THREEWAY_SDC_ON_WIRES) \
                TOP_ECO_HOLD=$(THREEWAY_TOP_ECO_HOLD) TOP_EARLY_HOLD=$(THREEWAY_TOP_EARLY_HOLD) \
                TOP_BUMP_CENTRE=banks TOP_MERGE_REGION=$(THREEWAY_MERGE_REGION) \
                TOP_BUILD=$(THREEWAY_TOP) TOP_RTL="$$(echo $(THREEWAY_TOP_RTL))" \
                TOP_BANK_VIEWS=$(THREEWAY_SPARE)/rpe_bank/abstract TOP_BANK_GDS=$(THREEWAY_SPARE)/rpe_bank/final.gds \
                SPARE_BUILD=$(THREEWAY_SPARE) SPARE_BANK_START=$(THREEWAY_BANK) SPARE_TOP_START=$(THREEWAY_TOP) \
                SPARE_BANK_PITCH=$(THREEWAY_SPARE_PITCH_BANK) SPARE_TOP_PITCH=$(THREEWAY_SPARE_PITCH_TOP) \
                SPARE_REACH_BANK=$(THREEWAY_SPARE_REACH_BANK) SPARE_REACH_TOP=$(THREEWAY_SPARE_REACH_TOP) \
                BANK_LIMITS=signoff/rpe_bank_3way.limits.toml BANK_EARLY_CONFIG=signoff/rpe_bank_3way.toml \
                TOP_EARLY_CONFIG=signoff/rpe_top_3way.toml
THREEWAY_MAKE = $(MAKE) --no-print-directory $(THREEWAY_VARS)

.PHONY: 3way-bank 3way-bank-% 3way-spare-bank 3way-top 3way-top-% 3way-spare-top 3way

# the bank: synthesis to the routed layout, then its spare groups and decap
3way-bank: 3way-src
	$(THREEWAY_MAKE) bank
3way-bank-%: 3way-src
	$(THREEWAY_MAKE) bank-$*
3way-spare-bank: 3way-bank
	$(THREEWAY_MAKE) spare-bank

# the top with eight copies of the derivative's bank, then spares and decap
3way-top: 3way-spare-bank
	mkdir -p $(THREEWAY_TOP)
	$(THREEWAY_MAKE) top-gds top-picture
3way-top-%: 3way-src
	mkdir -p $(THREEWAY_TOP)
	$(THREEWAY_MAKE) top-$*
3way-spare-top: 3way-top
	$(THREEWAY_MAKE) spare-top

3way: 3way-spare-top

# the way choice's paths on the placed and routed bank
.PHONY: 3way-loop
3way-loop: 3way-bank
	$(THREEWAY_MAKE) $(THREEWAY_BANK)/6_place.loop.txt $(THREEWAY_BANK)/final.loop.txt
	cat $(THREEWAY_BANK)/6_place.loop.txt $(THREEWAY_BANK)/final.loop.txt

# sign-off of the derivative, bank first
.PHONY: 3way-bank-signoff 3way-top-signoff 3way-bench
3way-bank-signoff: 3way-spare-bank
	$(SIGNOFF) run signoff/rpe_bank_3way.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

3way-top-signoff: 3way-spare-top
	$(SIGNOFF) run signoff/rpe_top_3way.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# lock, design and testbench of the derivative's configurations, with the
# coverage and mutants of its RTL, under names of their own
3way-bench: 3way-src
	$(SIGNOFF) run signoff/rpe_bank_3way.toml -D run=-bench --only lock,design
	$(SIGNOFF) run signoff/rpe_top_3way.toml -D run=-bench --only lock,design,bench,coverage,mutants

# Lock and design of the bank's configuration, and the bank's flow through
# global placement with its equivalence, early and floorplan checks, as CI
# runs them. The floorplan check must also fail on a bank with the two-way
# row of register files.
.PHONY: 3way-ci 3way-floorplan-selftest
3way-ci: 3way-src
	$(THREEWAY_MAKE) bank-synth
	$(THREEWAY_MAKE) bank-ci
	$(MAKE) --no-print-directory 3way-floorplan-selftest

3way-floorplan-selftest: 3way-src
	$(THREEWAY_MAKE) bank-gpl
	mkdir -p $(THREEWAY_BUILD)/selftest
	! $(THREEWAY_MAKE) bank-check BANK_WAYS=2 > $(THREEWAY_BUILD)/selftest/floorplan.txt 2>&1
	grep -q "^FAIL  macros .*9 128x64 and 1 32x46 register files, not 6 and 1" $(THREEWAY_BUILD)/selftest/floorplan.txt
	@echo "3way-floorplan-selftest: the floorplan check fails on a row other than the two-way one, as expected"

# the reach of a spare fix at 888.8 ps, from the derivative's layouts
# before the spares
.PHONY: 3way-spare-plan
3way-spare-plan: 3way-top
	$(THREEWAY_MAKE) bank-final top-report
	mkdir -p $(THREEWAY_BUILD)/plan
	python3 scripts/spare_plan.py --libs-ss $(LIBS_SS) --rc $(KIT_RC) \
	    --bank-netlist $(THREEWAY_BANK)/final.v --bank-spef $(THREEWAY_BANK)/final.spef \
	    --top-netlist $(THREEWAY_TOP)/final.v --top-spef $(THREEWAY_TOP)/final.slow.spef \
	    --bank-abstract $(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank_slow.lib \
	    --register-files $(THREEWAY_BANK)/views/fakeregfile_128x64.lib $(THREEWAY_BANK)/views/fakeregfile_32x46.lib \
	    --out $(THREEWAY_BUILD)/plan --json $(THREEWAY_BUILD)/plan/plan.json > $(THREEWAY_BUILD)/plan/plan.txt \
	    || { cat $(THREEWAY_BUILD)/plan/plan.txt; exit 1; }
	cat $(THREEWAY_BUILD)/plan/plan.txt

# The project's own checks on the derivative's sign-off outputs. The BIST
# netlist runs are those of 1.1 with the /8 file's number of three ways
# (9), and a fault in each of the three files of the third way.
THREEWAY_CHECKS ?= build/checks-3way
THREEWAY_SIGNOFF_BANK := build/signoff/rpe_bank_3way
THREEWAY_SIGNOFF_TOP  := build/signoff/rpe_top_3way
THREEWAY_BIST_RUNS = clean:fault=none \
                     stuck:fault=stuck,bank=5,macro=2,bit=37,value=0 \
                     coupling:fault=coupling,bank=2,macro=9,bit=21,aggressor=0,victim=3 \
                     intraword:fault=intraword,bank=6,macro=1,address=77,aggressor_bit=12,victim_bit=13 \
                     intraword_narrow:fault=intraword,bank=3,macro=9,address=21,aggressor_bit=30,victim_bit=29 \
                     third24a:fault=stuck,bank=1,macro=4,bit=12,value=1 \
                     third24b:fault=stuck,bank=6,macro=5,bit=50,value=0 \
                     third16:fault=stuck,bank=3,macro=8,bit=33,value=1
THREEWAY_CHECK_VARS = CHECKS=$(THREEWAY_CHECKS) CHECK_TB=$(THREEWAY_SRC)/tb CHECK_DESIGN=$(THREEWAY_SRC)/design.json \
                      CHECK_FLAT_FLAGS=--sdc-on-wires \
                      CHECK_BANK_DESIGN=$(THREEWAY_SRC)/rpe_bank.json \
                      CHECK_BANK_FINAL=$(THREEWAY_SIGNOFF_BANK)/layout/final.v \
                      CHECK_TOP_FINAL=$(THREEWAY_SIGNOFF_TOP)/layout/final.v \
                      CHECK_BANK_DEF=$(THREEWAY_SIGNOFF_BANK)/layout/final.def \
                      CHECK_TOP_DEF=$(THREEWAY_SIGNOFF_TOP)/layout/final.def \
                      CHECK_BANK_SPEF='$(THREEWAY_SIGNOFF_BANK)/parasitics/{corner}.spef' \
                      CHECK_TOP_SPEF='$(THREEWAY_SIGNOFF_TOP)/parasitics/{corner}.spef' \
                      DROP_BANK_ODB=$(THREEWAY_SPARE)/rpe_bank/final.odb DROP_TOP_ODB=$(THREEWAY_SPARE)/rpe_top/final.odb \
                      DROP_WORK=$(THREEWAY_CHECKS)/drop DROP_REPORT=$(THREEWAY_CHECKS)/drop.txt \
                      DROP_TOP_NETLIST=$(THREEWAY_SIGNOFF_TOP)/layout/final.v \
                      DROP_BANK_NETLIST=$(THREEWAY_SIGNOFF_BANK)/layout/final.v \
                      DROP_TOP_SPEF=$(THREEWAY_SIGNOFF_TOP)/parasitics/TT.spef \
                      DROP_BANK_SPEF=$(THREEWAY_SIGNOFF_BANK)/parasitics/TT.spef \
                      DROP_BUMPS=$(THREEWAY_TOP)/3_bumps.csv \
                      BIST_TOP_NETLIST=$(THREEWAY_SIGNOFF_TOP)/layout/final.v \
                      BIST_BANK_NETLIST=$(THREEWAY_SIGNOFF_BANK)/layout/final.v \
                      BIST_WORK=$(THREEWAY_CHECKS)/bist_netlist BIST_REPORT=$(THREEWAY_CHECKS)/bist_netlist.txt \
                      BIST_RUNS="$(THREEWAY_BIST_RUNS)" BIST_CLOCK_PERIOD=0.8888

.PHONY: 3way-checks 3way-reach 3way-file-clock 3way-accounting 3way-timing-reports 3way-sources signoff-3way
# Every check runs, and the target fails at the end if any of them failed.
3way-checks: 3way-src
	status=0; \
	$(THREEWAY_MAKE) -k checks $(THREEWAY_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k 3way-reach 3way-file-clock 3way-accounting || status=1; \
	exit $$status

# spare reach of the derivative, with the bounds derived from its own timing
3way-reach:
	mkdir -p $(THREEWAY_CHECKS)/reach
	$(SPARE_REACH_RUN) --def $(THREEWAY_SIGNOFF_BANK)/layout/final.def --bound $(THREEWAY_SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(THREEWAY_CHECKS)/reach/rpe_bank.txt \
	    || { cat $(THREEWAY_CHECKS)/reach/rpe_bank.txt; exit 1; }
	$(SPARE_REACH_RUN) $(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank.lef --def $(THREEWAY_SIGNOFF_TOP)/layout/final.def \
	    --bound $(THREEWAY_SPARE_REACH_TOP) --kinds $(call spare_kinds,$(SPARE_TOP_CELLS)) > $(THREEWAY_CHECKS)/reach/rpe_top.txt \
	    || { cat $(THREEWAY_CHECKS)/reach/rpe_top.txt; exit 1; }
	cat $(THREEWAY_CHECKS)/reach/rpe_bank.txt $(THREEWAY_CHECKS)/reach/rpe_top.txt

# the register files' clock lead on the derivative's bank as sign-off
# extracted it, in every mode at SS and FF, and once against a window that
# no lead meets, which must fail
THREEWAY_LEAD_SS := 20 85
THREEWAY_LEAD_FF := 10 45
THREEWAY_FILE_CLOCK = python3 scripts/file_clock.py \
    --netlist $(THREEWAY_SIGNOFF_BANK)/layout/final.v --spef '$(THREEWAY_SIGNOFF_BANK)/parasitics/{corner}.spef' \
    --sdc $(BANK_SDC) --libs-ss $(LIBS_SS) --libs-ff $(LIBS_FF) --files 10 \
    --register-files $(THREEWAY_BANK)/views/fakeregfile_128x64.lib $(THREEWAY_BANK)/views/fakeregfile_32x46.lib
3way-file-clock:
	mkdir -p $(THREEWAY_CHECKS)/selftest
	$(THREEWAY_FILE_CLOCK) --window-ss $(THREEWAY_LEAD_SS) --window-ff $(THREEWAY_LEAD_FF) --out $(THREEWAY_CHECKS)/file_clock \
	    > $(THREEWAY_CHECKS)/file_clock.txt || { cat $(THREEWAY_CHECKS)/file_clock.txt; exit 1; }
	! $(THREEWAY_FILE_CLOCK) --window-ss -5 0 --window-ff -5 0 --modes func --out $(THREEWAY_CHECKS)/selftest/file_clock \
	    > $(THREEWAY_CHECKS)/selftest/file_clock.txt
	grep -q "^file clock FAIL: 40 register-file clock pins outside the window or paths missed" \
	    $(THREEWAY_CHECKS)/selftest/file_clock.txt
	cat $(THREEWAY_CHECKS)/file_clock.txt

# the cells that the flow adds to the derivative, by stage and purpose
3way-accounting: 3way-spare-top
	mkdir -p $(THREEWAY_CHECKS)/accounting
	python3 scripts/cell_accounting.py --level bank --build $(THREEWAY_BANK) --spare $(THREEWAY_SPARE)/rpe_bank \
	    --synth $(THREEWAY_BANK)/synth/synth.v --json $(THREEWAY_CHECKS)/accounting/bank.json \
	    > $(THREEWAY_CHECKS)/accounting/bank.txt || { cat $(THREEWAY_CHECKS)/accounting/bank.txt; exit 1; }
	python3 scripts/cell_accounting.py --level top --build $(THREEWAY_TOP) --spare $(THREEWAY_SPARE)/rpe_top \
	    --synth $(THREEWAY_TOP)/synth/synth.v --json $(THREEWAY_CHECKS)/accounting/top.json \
	    > $(THREEWAY_CHECKS)/accounting/top.txt || { cat $(THREEWAY_CHECKS)/accounting/top.txt; exit 1; }
	python3 scripts/cell_accounting.py --level bank --build tests/cases/accounting --synth tests/cases/accounting/synth.v \
	    > $(THREEWAY_CHECKS)/accounting/selftest.txt 2>&1; test $$? -ne 0
	grep -q "declares 4, 3 entries read" $(THREEWAY_CHECKS)/accounting/selftest.txt
	cat $(THREEWAY_CHECKS)/accounting/bank.txt $(THREEWAY_CHECKS)/accounting/top.txt

# timing reports of the derivative in every mode at SS and FF
3way-timing-reports:
	$(MAKE) --no-print-directory timing-reports REPORTS=build/reports-3way REPORT_EXTRA=--sdc-on-wires \
	    REPORT_BANK_NETLIST=$(THREEWAY_SIGNOFF_BANK)/layout/final.v REPORT_TOP_NETLIST=$(THREEWAY_SIGNOFF_TOP)/layout/final.v \
	    REPORT_BANK_SPEF='$(THREEWAY_SIGNOFF_BANK)/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='$(THREEWAY_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	    REPORT_REGISTER_FILES="$(THREEWAY_BANK)/views/fakeregfile_128x64.lib $(THREEWAY_BANK)/views/fakeregfile_32x46.lib"

# The supply sources of the top's sign-off configuration, written from the
# bump points of the derivative's grid stage.
3way-sources: 3way-top-grid
	{ echo "# Generated by make 3way-sources from the bump points of the derivative's grid"; \
	  echo "# stage; the outline check holds this list to them."; echo "[power]"; \
	  python3 scripts/top_outline.py --print-sources --bumps $(THREEWAY_TOP)/3_bumps.csv \
	      --def $(THREEWAY_TOP)/3_grid.def --bank-lef $(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank.lef \
	      --cell-lefs "$(CELL_LEFS)"; } > signoff/rpe_top_3way.sources.toml

# The derivative from an empty build folder: its layouts, the sign-off
# command on its bank and then its top, and every project check.
signoff-3way:
	$(MAKE) 3way-bank-signoff
	$(MAKE) 3way-top-signoff
	status=0; \
	for target in 3way-checks 3way-timing-reports 3way-returns 3way-port-timing 3way-coupling \
	              3way-port-timing-selftest 3way-bank-equiv-final 3way-bank-equiv-final-selftest 3way-choice-equiv \
	              3way-survivors; do \
	    $(MAKE) $$target || status=1; \
	done; exit $$status

# setup and hold of the score returns at the merge registers, at SS and FF
.PHONY: 3way-returns
3way-returns: 3way-top
	$(THREEWAY_MAKE) top-returns
	cat $(THREEWAY_TOP)/final.slow.returns.txt $(THREEWAY_TOP)/final.fast.returns.txt
