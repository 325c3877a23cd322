# Included by the Makefile after tools/tools.mk; every rule runs from the
# root of the checkout.

include tools/sim.mk

CHECKS        ?= build/checks
CHECK_KIT_SIM ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS   := $(CHECKS)/cells/asap7_cells.v
# The sources of the release being checked: 1.0 from rtl/ and tb/, 1.1
# from the patched copy.
CHECK_TB          ?= tb
CHECK_DESIGN      ?= design.json
CHECK_BANK_DESIGN ?= designs/rpe_bank.json
CHECK_SRAMS    = $(CHECK_TB)/models/fakeregfile_128x64.sv $(CHECK_TB)/models/fakeregfile_32x46.sv
CHECK_ICG      = $(CHECK_TB)/models/ICGx1_ASAP7_75t_R.sv
CHECK_SLVT    ?= 0.32
# register files of a bank, the width of its bist_fail
CHECK_BANK_FILES ?= 7

# Every check reads the final netlists, parasitics and layouts of the
# sign-off runs, and fails on a missing file.
CHECK_BANK_FINAL    ?= build/signoff/rpe_bank/layout/final.v
CHECK_TOP_FINAL     ?= build/signoff/rpe_top/layout/final.v
CHECK_BANK_DEF      ?= build/signoff/rpe_bank/layout/final.def
CHECK_TOP_DEF       ?= build/signoff/rpe_top/layout/final.def
CHECK_BANK_SPEF     ?= build/signoff/rpe_bank/parasitics/{corner}.spef
CHECK_TOP_SPEF      ?= build/signoff/rpe_top/parasitics/{corner}.spef
CHECK_FLAT_JOBS     ?= 4
CHECK_FLAT_FLAGS    ?=

# outline targets, fixed at RTL freeze
CHECK_ASPECT        ?= 1.98 2.02
CHECK_CHANNEL_MAX   ?= 10.0
CHECK_GAP           ?= 5.0 7.0
CHECK_UTILIZATION   ?= 53.0
CHECK_UTILIZATION_REPORTED ?= 0
# the top's sign-off configuration, whose supply sources the bumps must equal
CHECK_TOP_CONFIG ?= signoff/rpe_top.toml

.PHONY: checks check-scan check-scan-bank check-scan-top check-reset check-reset-rtl check-reset-bank \
        check-reset-top check-flat-timing check-slvt check-outline checks-selftest

checks: check-scan check-reset check-flat-timing check-slvt check-outline check-drop bist-netlist

$(CHECK_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py --kit $(CHECK_KIT_SIM) --out $@

# scan shift at 100 MHz through every chain
check-scan: check-scan-bank check-scan-top

check-scan-bank: $(CHECK_CELLS)
	python3 scripts/scan_shift.py --netlist $(CHECK_BANK_FINAL) --top rpe_bank \
	    --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --clocks clk --hold scan_en=1 test_mode=1 rst_n=1 \
	    --simulator "$(SIM_CHECK)" --work $(CHECKS)/scan_rpe_bank --report $(CHECKS)/scan_rpe_bank.txt

check-scan-top: $(CHECK_CELLS)
	python3 scripts/scan_shift.py --netlist $(CHECK_TOP_FINAL) \
	    $(CHECK_BANK_FINAL) --top rpe_top --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) \
	    --clocks clk hclk tck --hold scan_en=1 test_mode=1 rst_n=1 hresetn=1 trst_n=1 \
	    --simulator "$(SIM_CHECK)" --work $(CHECKS)/scan_rpe_top --report $(CHECKS)/scan_rpe_top.txt

# four-state reset from an unknown start, on the RTL and the netlists
check-reset: check-reset-rtl check-reset-bank check-reset-top

RESET_TOP_NEEDS  := start_unknown=1 verdicts=1 reads=1 tdo_samples=1
RESET_BANK_NEEDS := start_unknown=1 responses=1 done_samples=1

check-reset-rtl:
	python3 scripts/reset_check.py --name rpe_top-rtl --bench scripts/reset_top_bench.sv \
	    --bench-top reset_top_bench --design $(CHECK_DESIGN) --models $(CHECK_ICG) $(CHECK_SRAMS) \
	    --require $(RESET_TOP_NEEDS) --simulator "$(SIM_CHECK)" \
	    --work $(CHECKS)/reset_rpe_top_rtl --report $(CHECKS)/reset_rpe_top_rtl.txt
	python3 scripts/reset_check.py --name rpe_bank-rtl --bench scripts/reset_bank_bench.sv \
	    --bench-top reset_bank_bench --design $(CHECK_BANK_DESIGN) --models $(CHECK_ICG) $(CHECK_SRAMS) \
	    --define RPE_BANK_FILES=$(CHECK_BANK_FILES) \
	    --require $(RESET_BANK_NEEDS) --simulator "$(SIM_CHECK)" \
	    --work $(CHECKS)/reset_rpe_bank_rtl --report $(CHECKS)/reset_rpe_bank_rtl.txt

check-reset-bank: $(CHECK_CELLS)
	python3 scripts/reset_check.py --name rpe_bank-netlist --bench scripts/reset_bank_bench.sv \
	    --bench-top reset_bank_bench --netlist $(CHECK_BANK_FINAL) --define RPE_BANK_FILES=$(CHECK_BANK_FILES) \
	    --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --require $(RESET_BANK_NEEDS) \
	    --simulator "$(SIM_CHECK)" --work $(CHECKS)/reset_rpe_bank --report $(CHECKS)/reset_rpe_bank.txt

check-reset-top: $(CHECK_CELLS)
	python3 scripts/reset_check.py --name rpe_top-netlist --bench scripts/reset_top_bench.sv \
	    --bench-top reset_top_bench --netlist $(CHECK_TOP_FINAL) \
	    $(CHECK_BANK_FINAL) --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) \
	    --require $(RESET_TOP_NEEDS) --simulator "$(SIM_CHECK)" \
	    --work $(CHECKS)/reset_rpe_top --report $(CHECKS)/reset_rpe_top.txt

# flat timing of the top and its eight banks, every mode at both corners
check-flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(CHECK_TOP_FINAL) --block-netlist $(CHECK_BANK_FINAL) \
	    --top-spef "$(CHECK_TOP_SPEF)" --block-spef "$(CHECK_BANK_SPEF)" \
	    --sdc constraints/rpe_top.sdc --libs-slow $(LIBS_SS) $(BANK_VIEWS) --libs-fast $(LIBS_FF) $(BANK_VIEWS) \
	    --jobs $(CHECK_FLAT_JOBS) $(CHECK_FLAT_FLAGS) --work $(CHECKS)/flat_timing --report $(CHECKS)/flat_timing.txt

# SLVT share of each level's final netlist and of the whole engine
check-slvt:
	python3 scripts/slvt_share.py --level rpe_top=$(CHECK_TOP_FINAL) rpe_bank=$(CHECK_BANK_FINAL):8 \
	    --limit $(CHECK_SLVT) --report $(CHECKS)/slvt_share.txt

# outline, strips, gaps and chains of the routed top, and the routed
# bank's utilization without the estimate of hold buffers
check-outline:
	mkdir -p $(CHECKS)
	python3 scripts/top_outline.py --final --def $(CHECK_TOP_DEF) --bank-lef $(TOP_BANK_LEF) --config $(CHECK_TOP_CONFIG) \
	    --cell-lefs "$(CELL_LEFS)" --bumps $(TOP_BUILD)/3_bumps.csv --chains $(TOP_BUILD)/5_place.chains.csv \
	    --aspect $(CHECK_ASPECT) --channel-max $(CHECK_CHANNEL_MAX) --gap $(CHECK_GAP) > $(CHECKS)/outline.txt \
	    || { cat $(CHECKS)/outline.txt; exit 1; }
	python3 scripts/check_bank.py $(CHECK_BANK_DEF) --lef $(CELL_LEFS) $(BANK_LEFS) --limits $(BANK_LIMITS) \
	    --width $(BANK_WIDTH) --height $(BANK_HEIGHT) --layers $(BANK_LAYERS) --utilization $(CHECK_UTILIZATION) \
	    --ways $(BANK_WAYS) \
	    --hold-buffers 0 $(if $(filter 1,$(CHECK_UTILIZATION_REPORTED)),--report-utilization) \
	    >> $(CHECKS)/outline.txt || { cat $(CHECKS)/outline.txt; exit 1; }
	cat $(CHECKS)/outline.txt

# the checks on small cases of their own, good and bad
checks-selftest: $(CHECK_CELLS)
	python3 scripts/scan_shift.py --netlist tests/cases/scan_small.v --top scan_top --cells $(CHECK_CELLS) \
	    --clocks clk hclk --hold scan_en=1 test_mode=1 --simulator "$(SIM_CHECK)" \
	    --work $(CHECKS)/selftest/scan_small --report $(CHECKS)/selftest/scan_small.txt
	for broken in scan_small_unshifted scan_small_tied; do \
	    ! python3 scripts/scan_shift.py --netlist tests/cases/$$broken.v --top scan_top --cells $(CHECK_CELLS) \
	        --clocks clk hclk --hold scan_en=1 test_mode=1 --simulator "$(SIM_CHECK)" \
	        --work $(CHECKS)/selftest/$$broken --report $(CHECKS)/selftest/$$broken.txt || exit 1; \
	done
	! python3 scripts/reset_check.py --name unreset --bench scripts/reset_bank_bench.sv \
	    --bench-top reset_bank_bench --rtl tests/cases/reset_bank_unreset.sv --require $(RESET_BANK_NEEDS) \
	    --simulator "$(SIM_CHECK)" --work $(CHECKS)/selftest/unreset --report $(CHECKS)/selftest/unreset.txt
	! python3 scripts/slvt_share.py --level slvt_over=tests/cases/slvt_over.v --limit $(CHECK_SLVT) \
	    --report $(CHECKS)/selftest/slvt_over.txt
	! $(MAKE) --no-print-directory check-outline CHECKS=$(CHECKS)/selftest/aspect CHECK_ASPECT="2.01 2.02" > /dev/null
	grep -q "^FAIL die .* aspect" $(CHECKS)/selftest/aspect/outline.txt
	! $(MAKE) --no-print-directory check-outline CHECKS=$(CHECKS)/selftest/utilization CHECK_UTILIZATION=51.0 > /dev/null
	grep -q "^FAIL  utilization" $(CHECKS)/selftest/utilization/outline.txt
	! $(MAKE) --no-print-directory check-flat-timing CHECKS=$(CHECKS)/selftest/flat CHECK_TOP_SPEF=tests/cases/none.spef > /dev/null
	grep -q "^missing: tests/cases/none.spef" $(CHECKS)/selftest/flat/flat_timing.txt
	! $(MAKE) --no-print-directory bist-netlist BIST_WORK=$(CHECKS)/selftest/bist_clock BIST_CLOCK_PERIOD=0.8 \
	    BIST_TOP_NETLIST=tests/cases/scan_small.v BIST_BANK_NETLIST=tests/cases/scan_small.v \
	    BIST_REPORT=$(CHECKS)/selftest/bist_clock.txt BIST_BENCH="$(BIST_BENCH) $(CHECK_TB)/rpe_bist_netlist_tb.sv" > /dev/null
	grep -q "^2 lines of the bench toggle clk, not one" $(CHECKS)/selftest/bist_clock.txt
	@echo "checks-selftest: every case as expected"
