# Included by the Makefile; every rule runs from the root of the checkout.

# timing reports of both levels in every mode at the slow and fast corners
REPORTS               ?= build/reports
REPORT_EXCERPTS       ?= runs/timing
REPORT_BANK_NETLIST   ?= build/signoff/rpe_bank/layout/final.v
REPORT_TOP_NETLIST    ?= build/signoff/rpe_top/layout/final.v
REPORT_BANK_SPEF      ?= build/signoff/rpe_bank/parasitics/{corner}.spef
REPORT_TOP_SPEF       ?= build/signoff/rpe_top/parasitics/{corner}.spef
REPORT_REGISTER_FILES ?= build/rpe_bank/views/fakeregfile_128x64.lib build/rpe_bank/views/fakeregfile_32x46.lib
REPORT_TIMER          ?= sta -no_init -no_splash -threads 1 -exit
REPORT_JOBS           ?= 3
REPORT_LEVELS         ?= rpe_bank rpe_top
REPORT_EXTRA          ?=

.PHONY: timing-reports timing-excerpts

timing-reports:
	python3 scripts/timing_reports.py run --bank-netlist $(REPORT_BANK_NETLIST) --top-netlist $(REPORT_TOP_NETLIST) \
	    --bank-spef "$(REPORT_BANK_SPEF)" --top-spef "$(REPORT_TOP_SPEF)" \
	    --bank-sdc constraints/rpe_bank.sdc --top-sdc constraints/rpe_top.sdc \
	    --libs-ss $(LIBS_SS) --libs-ff $(LIBS_FF) --register-files $(REPORT_REGISTER_FILES) \
	    --levels $(REPORT_LEVELS) --timer "$(REPORT_TIMER)" --jobs $(REPORT_JOBS) $(REPORT_EXTRA) --out $(REPORTS)

# short excerpts of the last reports for runs/
timing-excerpts:
	python3 scripts/timing_reports.py excerpt --out $(REPORTS) --excerpts $(REPORT_EXCERPTS)
