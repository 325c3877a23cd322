# coupling on the derivative's top: the longest nets, the spine registers'
# outputs and the reset trees, against the bank's own nets
COUPLING_TOP       ?= build/signoff/rpe_top_3way
COUPLING_SPEF      ?= $(COUPLING_TOP)/parasitics/SS.spef
COUPLING_DEF       ?= $(COUPLING_TOP)/layout/final.def
COUPLING_NETLIST   ?= $(COUPLING_TOP)/layout/final.v
COUPLING_BANK_SPEF ?= build/signoff/rpe_bank_3way/parasitics/SS.spef
COUPLING_VIEW      ?= build/3way/spare/rpe_bank/abstract/rpe_bank_slow.lib
COUPLING_OUT       ?= build/coupling
COUPLING_LONGEST   ?= 60
COUPLING_TIMER     ?= sta -no_init -no_splash -threads 1 -exit
COUPLING_CASES     ?= tests/cases/coupling

# Every net whose held-victim glitch estimate passes 0.25 VDD on the first
# routed top has a ratio over 0.45, so that is where a net is listed.
COUPLING_THRESHOLD ?= 0.45

.PHONY: 3way-coupling 3way-coupling-selftest

3way-coupling: 3way-coupling-selftest
	@for file in $(COUPLING_SPEF) $(COUPLING_DEF) $(COUPLING_NETLIST) $(COUPLING_BANK_SPEF) $(COUPLING_VIEW); do \
	    test -f $$file || { echo "3way-coupling: missing $$file"; exit 1; }; done
	rm -f $(addprefix $(COUPLING_OUT)/,selection.json nets.txt drivers.tsv timer.log report.txt nets.csv)
	mkdir -p $(COUPLING_OUT)
	python3 scripts/coupling.py select --spef $(COUPLING_SPEF) --def $(COUPLING_DEF) --netlist $(COUPLING_NETLIST) \
	    --longest $(COUPLING_LONGEST) --out $(COUPLING_OUT)/selection.json --nets $(COUPLING_OUT)/nets.txt
	COUPLING_LIBS="$(LIBS_SS) $(COUPLING_VIEW)" COUPLING_NETLIST=$(COUPLING_NETLIST) COUPLING_SPEF=$(COUPLING_SPEF) \
	    COUPLING_SDC=constraints/rpe_top.sdc SIGNOFF_MODE=func COUPLING_NETS=$(COUPLING_OUT)/nets.txt \
	    COUPLING_DRIVERS=$(COUPLING_OUT)/drivers.tsv $(COUPLING_TIMER) scripts/coupling.tcl > $(COUPLING_OUT)/timer.log 2>&1 || \
	    { grep -E '^Error' $(COUPLING_OUT)/timer.log | tail -5; exit 1; }
	python3 scripts/coupling.py report --selection $(COUPLING_OUT)/selection.json --drivers $(COUPLING_OUT)/drivers.tsv \
	    --threshold $(COUPLING_THRESHOLD) --bank-spef $(COUPLING_BANK_SPEF) \
	    --report $(COUPLING_OUT)/report.txt --csv $(COUPLING_OUT)/nets.csv

# the selection on small hand-written inputs: one that passes, and one for
# each fault that must stop the check
3way-coupling-selftest:
	rm -rf $(COUPLING_OUT)/selftest
	mkdir -p $(COUPLING_OUT)/selftest
	python3 scripts/coupling.py select --spef $(COUPLING_CASES)/good.spef --def $(COUPLING_CASES)/tiny.def \
	    --netlist $(COUPLING_CASES)/tiny.v --longest 3 --out $(COUPLING_OUT)/selftest/good.json \
	    --nets $(COUPLING_OUT)/selftest/good.txt
	printf '%s\n' core_q core_rst_n hresetn rst_n spine_q tap_rst_n trst_n | cmp - $(COUPLING_OUT)/selftest/good.txt
	@for case in no_coupling:'no coupling capacitance at all' unparsed:'cannot parse' missing_net:'missing from the parasitics'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 scripts/coupling.py select --spef $(COUPLING_CASES)/$$name.spef --def $(COUPLING_CASES)/tiny.def \
	        --netlist $(COUPLING_CASES)/tiny.v --longest 3 --out $(COUPLING_OUT)/selftest/$$name.json \
	        --nets $(COUPLING_OUT)/selftest/$$name.txt > $(COUPLING_OUT)/selftest/$$name.log 2>&1; then \
	        echo "3way-coupling-selftest: $$name.spef passed"; exit 1; fi; \
	    grep -q "$$expected" $(COUPLING_OUT)/selftest/$$name.log || \
	        { echo "3way-coupling-selftest: $$name.spef failed for another reason:"; cat $(COUPLING_OUT)/selftest/$$name.log; exit 1; }; \
	    echo "3way-coupling-selftest: $$name.spef stopped the check: $$(cat $(COUPLING_OUT)/selftest/$$name.log)"; done
