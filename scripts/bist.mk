# Included by the Makefile after scripts/checks.mk; every rule runs from the
# root of the checkout.

BIST_TOP_NETLIST  ?= build/signoff/rpe_top/layout/final.v
BIST_BANK_NETLIST ?= build/signoff/rpe_bank/layout/final.v
BIST_BENCH         = $(addprefix $(CHECK_TB)/,rpe_tb_pkg.sv rpe_tap_master.sv rpe_bist_netlist_tb.sv)
BIST_WORK         ?= $(CHECKS)/bist_netlist
BIST_REPORT       ?= $(CHECKS)/bist_netlist.txt
BIST_CLOCK_PERIOD ?=

# Each run is one simulation. A planted fault is expected to raise fail bit
# 2 + 7 x bank + macro of MBIST_STATUS alone (2 + 10 x bank + macro with
# three ways), unless the run gives expect=HEX.
BIST_RUNS ?= clean:fault=none \
             stuck:fault=stuck,bank=5,macro=2,bit=37,value=0 \
             coupling:fault=coupling,bank=2,macro=6,bit=21,aggressor=0,victim=3

.PHONY: bist-netlist

# March C- through the TAP on the final top netlist and its eight banks
bist-netlist: $(CHECK_CELLS)
	python3 scripts/bist_netlist.py --netlist $(BIST_TOP_NETLIST) $(BIST_BANK_NETLIST) --cells $(CHECK_CELLS) \
	    --models $(CHECK_SRAMS) --bench $(BIST_BENCH) --bench-top rpe_bist_netlist_tb --run $(BIST_RUNS) \
	    --simulator "$(SIM_CHECK)" --work $(BIST_WORK) --report $(BIST_REPORT) \
	    $(if $(BIST_CLOCK_PERIOD),--clock-period $(BIST_CLOCK_PERIOD))
