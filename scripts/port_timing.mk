# Included by the Makefile after flow/3way.mk; every rule runs from the
# root of the checkout.

# worst slack at each port group of the derivative's top, alone with the
# bank's Liberty views and flat with its eight banks
PORT_TIMING         ?= build/port-timing
PORT_TOP_NETLIST    ?= $(THREEWAY_SIGNOFF_TOP)/layout/final.v
PORT_BANK_NETLIST   ?= $(THREEWAY_SIGNOFF_BANK)/layout/final.v
PORT_TOP_SPEF       ?= $(THREEWAY_SIGNOFF_TOP)/parasitics/{corner}.spef
PORT_BANK_SPEF      ?= $(THREEWAY_SIGNOFF_BANK)/parasitics/{corner}.spef
PORT_BANK_VIEWS     ?= $(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank_{role}.lib
PORT_REGISTER_FILES ?= $(THREEWAY_BANK)/views/fakeregfile_128x64.lib $(THREEWAY_BANK)/views/fakeregfile_32x46.lib
PORT_SIGNOFF_TIMING ?= $(THREEWAY_SIGNOFF_TOP)/timing
PORT_MODES          ?= func bist shift
PORT_CORNERS        ?= SS FF
PORT_JOBS           ?= 3

.PHONY: 3way-port-timing 3way-port-timing-selftest

3way-port-timing:
	python3 scripts/port_timing.py --top-netlist $(PORT_TOP_NETLIST) --block-netlist $(PORT_BANK_NETLIST) \
	    --top-spef "$(PORT_TOP_SPEF)" --block-spef "$(PORT_BANK_SPEF)" \
	    --views "$(PORT_BANK_VIEWS)" --register-files $(PORT_REGISTER_FILES) --sdc constraints/rpe_top.sdc \
	    --libs-ss $(LIBS_SS) --libs-ff $(LIBS_FF) --modes $(PORT_MODES) --corners $(PORT_CORNERS) \
	    --signoff-timing $(PORT_SIGNOFF_TIMING) --jobs $(PORT_JOBS) \
	    --work $(PORT_TIMING)/work --report $(PORT_TIMING)/report.txt

# a missing and a broken top SPEF, each of which must fail the report
3way-port-timing-selftest:
	! $(MAKE) --no-print-directory 3way-port-timing PORT_TIMING=$(PORT_TIMING)/selftest/missing \
	    PORT_TOP_SPEF=tests/cases/port_timing/none.spef > /dev/null
	grep -q "^missing: tests/cases/port_timing/none.spef" $(PORT_TIMING)/selftest/missing/report.txt
	! $(MAKE) --no-print-directory 3way-port-timing PORT_TIMING=$(PORT_TIMING)/selftest/broken PORT_CORNERS=SS \
	    PORT_TOP_SPEF=tests/cases/port_timing/broken.spef > /dev/null
	grep -q "^func SS top: no result (exit 1): Error" $(PORT_TIMING)/selftest/broken/report.txt
	grep -q "^port timing: FAIL" $(PORT_TIMING)/selftest/broken/report.txt
