# Included by the Makefile after tools/tools.mk; every rule runs from the
# root of the checkout.

DROP_TOP_ODB      ?= build/rpe_top/final.odb
DROP_TOP_NETLIST  ?= build/signoff/rpe_top/layout/final.v
DROP_TOP_SPEF     ?= build/signoff/rpe_top/parasitics/TT.spef
DROP_BUMPS        ?= build/rpe_top/3_bumps.csv
DROP_BANK_ODB     ?= build/rpe_bank/final.odb
DROP_BANK_NETLIST ?= build/signoff/rpe_bank/layout/final.v
DROP_BANK_SPEF    ?= build/signoff/rpe_bank/parasitics/TT.spef
DROP_WORK         ?= build/checks/drop
DROP_REPORT       ?= build/checks/drop.txt
DROP_MAPS         ?= $(DROP_WORK)/maps
DROP_SCALE        ?= 1.25
DROP_LIMIT        ?= 3.0
DROP_THREADS      ?= 3

DROP_CELLS        ?= $(CHECK_CELLS)
DROP_BENCH         = $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_DESIGN)"))["bench"]["files"])')
DROP_SIM_FILES     = $(CHECK_SRAMS) $(DROP_CELLS) $(DROP_TOP_NETLIST) $(DROP_BANK_NETLIST) \
                     $(filter %/rpe_pkg.sv,$(DROP_RTL)) $(DROP_BENCH) $(CHECK_TB)/rpe_activity_bench.sv
DROP_RTL           = $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_DESIGN)"))["files"])')

# The layouts are read where they stand and never rebuilt from here: a
# missing one stops the check.
drop_need = @for file in $(1); do test -f $$file || { echo "check-drop: missing $$file"; exit 1; }; done

.PHONY: check-drop drop-activity drop-bank drop-top

drop-bank drop-top: private THREADS = $(DROP_THREADS)

# the workload on the final netlists, and the activity of its flood
drop-activity: $(DROP_CELLS)
	$(call drop_need,$(DROP_SIM_FILES))
	rm -rf $(DROP_WORK)/sim $(DROP_WORK)/activity
	mkdir -p $(DROP_WORK)/sim
	printf '%s\n' $(abspath $(DROP_SIM_FILES)) > $(DROP_WORK)/sim/files.f
	cd $(DROP_WORK)/sim && $(subst {files},files.f,$(subst {top},rpe_activity_bench,$(SIM_CHECK))) \
	    +test=workload +activity=flood.vcd > workload.log 2>&1 || { tail -20 workload.log; exit 1; }
	grep -q '^BENCH PASS' $(DROP_WORK)/sim/workload.log || { echo "check-drop: the workload failed on the netlists"; exit 1; }
	python3 scripts/drop_activity.py --dump $(DROP_WORK)/sim/flood.vcd --top-scope rpe_activity_bench.bench.dut \
	    --out $(DROP_WORK)/activity
	rm $(DROP_WORK)/sim/flood.vcd

# power of every bank copy, and the bank's own drop flooded and not
drop-bank: drop-activity
	$(call drop_need,$(DROP_BANK_ODB) $(DROP_BANK_SPEF) $(BANK_VIEWS))
	rm -rf $(DROP_WORK)/bank
	mkdir -p $(DROP_WORK)/bank
	FLOW_COMMON=flow/common FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(BANK_LEFS)" \
	    FLOW_VIEW_LIBS="$(LIBS_TT)" FLOW_MACRO_LIBS="$(BANK_VIEWS)" FLOW_SDC=$(BANK_SDC) FLOW_RC=$(KIT_RC) \
	    FLOW_DONT_USE="$(LAYOUT_DONT_USE)" FLOW_ODB=$(DROP_BANK_ODB) FLOW_SPEF=$(DROP_BANK_SPEF) FLOW_WIRES=routed \
	    FLOW_MACRO_POWER="$(BANK_MACRO_POWER)" FLOW_ACTIVITY=$(DROP_WORK)/activity FLOW_POWER_SCALE=$(DROP_SCALE) \
	    FLOW_OUT=$(DROP_WORK)/bank $(call PNR_RUN,$(DROP_WORK)/bank/ir) flow/bank/ir.tcl > /dev/null || \
	    { grep -i "error" $(DROP_WORK)/bank/ir.log | tail -5; exit 1; }
	cat $(DROP_WORK)/bank/bank_cases.txt

# the top's drop, once with each copy flooded
drop-top: drop-bank
	$(call drop_need,$(DROP_TOP_ODB) $(DROP_TOP_SPEF) $(DROP_BUMPS) $(TOP_BANK_LEF) $(TOP_BANK_LIB_TYPICAL))
	rm -rf $(DROP_WORK)/top
	mkdir -p $(DROP_WORK)/top
	env $(TOP_ENV) FLOW_ODB=$(DROP_TOP_ODB) FLOW_SPEF=$(DROP_TOP_SPEF) FLOW_BUMPS=$(DROP_BUMPS) \
	    FLOW_ACTIVITY=$(DROP_WORK)/activity FLOW_BANK_CASES=$(DROP_WORK)/bank/bank_cases.txt \
	    FLOW_POWER_SCALE=$(DROP_SCALE) FLOW_OUT=$(DROP_WORK)/top \
	    $(call PNR_RUN,$(DROP_WORK)/top/ir) flow/top/ir.tcl > /dev/null || \
	    { grep -i "error" $(DROP_WORK)/top/ir.log | tail -5; exit 1; }

# each copy's worst point, bank and top added, against the limit at 1.25 x peak
check-drop: drop-top
	python3 scripts/top_ir.py --top $(DROP_WORK)/top --bank $(DROP_WORK)/bank --bumps $(DROP_BUMPS) \
	    --scale $(DROP_SCALE) --limit $(DROP_LIMIT) --report $(DROP_REPORT) --maps $(DROP_MAPS)
