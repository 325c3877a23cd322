# Release 1.1 as a functional ECO on the 1.0 layouts. Included by the
# Makefile after the flow and the checks; every rule runs from the root of
# the checkout.

ECO_BUILD  ?= build/eco
ECO_SRC    ?= $(ECO_BUILD)/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl-*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb-*.patch))

.PHONY: eco-src eco-inputs

# The released rtl/ and tb/ stay as they are. The ECO's RTL and testbench
# are copies with the patches of eco/ applied, remade when the contents of
# their inputs change.
eco-src: $(ECO_SRC)/inputs.sha256
$(ECO_SRC)/inputs.sha256: eco-inputs
	mkdir -p $(@D)
	sha256sum rtl/*.sv tb/*.sv tb/models/*.sv $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) > $(ECO_BUILD)/src.sha256.new
	if cmp -s $(ECO_BUILD)/src.sha256.new $@; then rm $(ECO_BUILD)/src.sha256.new; else \
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	    for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	        patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done && \
	    python3 eco/design.py --source $(ECO_SRC) --design design.json --out $(ECO_SRC)/design.json && \
	    python3 eco/design.py --source $(ECO_SRC) --design designs/rpe_bank.json --out $(ECO_SRC)/rpe_bank.json && \
	    mv $(ECO_BUILD)/src.sha256.new $@; fi

ECO_BANK   ?= $(ECO_BUILD)/rpe_bank
ECO_TOP    ?= $(ECO_BUILD)/rpe_top
ECO_CHECKS ?= build/checks-eco

# the ECO's stages on the routed bank
include flow/eco_bank.mk

.PHONY: eco-top-gds eco-bank-signoff eco-top-signoff eco-checks eco-timing-reports eco-bench

# The top's layout is that of 1.0. It is read back with the ECO bank's
# abstract in each copy, and its GDS is merged again with the ECO bank's
# layout.
ECO_TOP_ENV = $(TOP_ENV) FLOW_BUILD=$(ECO_TOP) ECO_TOP_RELEASED=$(TOP_BUILD) \
              TOP_BANK_LEF=$(ECO_BANK)/abstract/rpe_bank.lef TOP_BANK_LIB_SLOW=$(ECO_BANK)/abstract/rpe_bank_slow.lib \
              TOP_BANK_LIB_FAST=$(ECO_BANK)/abstract/rpe_bank_fast.lib
$(ECO_TOP)/final.odb: $(TOP_BUILD)/final.odb $(ECO_BANK)/abstract/rpe_bank.lef flow/eco/top.tcl
	mkdir -p $(@D)
	env $(ECO_TOP_ENV) $(call PNR_RUN,$(ECO_TOP)/final) flow/eco/top.tcl

# The top's ECO layout equals its released one byte for byte, and the
# sign-off command will not take a start that is the final layout itself,
# so the frozen check starts from the released DEF loaded into a database.
$(ECO_TOP)/released.odb: $(TOP_BUILD)/final.odb flow/eco/released_db.tcl
	mkdir -p $(@D)
	FLOW_COMMON=flow/common FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS=$(TOP_BANK_LEF) \
	    FLOW_DEF=$(TOP_BUILD)/final.def FLOW_ODB_OUT=$@ $(call OPENROAD_RUN,$(ECO_TOP)/released) flow/eco/released_db.tcl > /dev/null

eco-top-gds: $(ECO_TOP)/final.gds
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb scripts/top_gds.py $(ECO_BANK)/final.gds
	python3 scripts/top_gds.py --def $(ECO_TOP)/final.def --top rpe_top --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_BANK)/abstract/rpe_bank.lef --gds $(TOP_CELL_GDS) $(ECO_BANK)/final.gds \
	    --allow-empty 'fakeregfile_.*' --out $@ > $(ECO_TOP)/final_gds.log 2>&1 || { tail -5 $(ECO_TOP)/final_gds.log; exit 1; }

# the sign-off command on the ECO's configurations, bank first
eco-bank-signoff: eco-bank eco-src
	$(SIGNOFF) run signoff/rpe_bank_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-top-signoff: eco-top-gds $(ECO_TOP)/released.odb eco-src
	$(SIGNOFF) run signoff/rpe_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# testbench, lock and design description of both ECO configurations, as CI runs them
eco-bench: eco-src
	$(SIGNOFF) run signoff/rpe_bank_eco.toml --only lock,design
	$(SIGNOFF) run signoff/rpe_top_eco.toml --only lock,design,bench

# The project's own checks and the timing reports on the ECO's sign-off
# outputs, with the patched sources.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_TB=$(ECO_SRC)/tb CHECK_DESIGN=$(ECO_SRC)/design.json \
                 CHECK_BANK_DESIGN=$(ECO_SRC)/rpe_bank.json \
                 CHECK_BANK_FINAL=build/signoff/rpe_bank_eco/layout/final.v \
                 CHECK_TOP_FINAL=build/signoff/rpe_top_eco/layout/final.v \
                 CHECK_BANK_DEF=build/signoff/rpe_bank_eco/layout/final.def \
                 CHECK_TOP_DEF=build/signoff/rpe_top_eco/layout/final.def \
                 CHECK_BANK_SPEF='build/signoff/rpe_bank_eco/parasitics/{corner}.spef' \
                 CHECK_TOP_SPEF='build/signoff/rpe_top_eco/parasitics/{corner}.spef' \
                 TOP_BANK_VIEWS=$(ECO_BANK)/abstract \
                 DROP_BANK_ODB=$(ECO_BANK)/final.odb DROP_TOP_ODB=$(ECO_TOP)/final.odb DROP_WORK=$(ECO_CHECKS)/drop DROP_REPORT=$(ECO_CHECKS)/drop.txt \
                 DROP_TOP_NETLIST=build/signoff/rpe_top_eco/layout/final.v \
                 DROP_BANK_NETLIST=build/signoff/rpe_bank_eco/layout/final.v \
                 DROP_TOP_SPEF=build/signoff/rpe_top_eco/parasitics/TT.spef \
                 DROP_BANK_SPEF=build/signoff/rpe_bank_eco/parasitics/TT.spef \
                 BIST_TOP_NETLIST=build/signoff/rpe_top_eco/layout/final.v \
                 BIST_BANK_NETLIST=build/signoff/rpe_bank_eco/layout/final.v \
                 BIST_WORK=$(ECO_CHECKS)/bist_netlist BIST_REPORT=$(ECO_CHECKS)/bist_netlist.txt \
                 BIST_RUNS="$(ECO_BIST_RUNS)"

eco-checks: eco-src
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

eco-timing-reports:
	$(MAKE) --no-print-directory timing-reports REPORTS=build/reports-eco \
	    REPORT_BANK_NETLIST=build/signoff/rpe_bank_eco/layout/final.v \
	    REPORT_TOP_NETLIST=build/signoff/rpe_top_eco/layout/final.v \
	    REPORT_BANK_SPEF='build/signoff/rpe_bank_eco/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='build/signoff/rpe_top_eco/parasitics/{corner}.spef'

# The intra-word coupling fault on the 1.0 netlists, with the patched
# models and netlist testbench. March C- on solid backgrounds never sees
# it, so these runs expect no fail bit; on 1.1 the same faults must be
# found at their own macro.
ECO_INTRAWORD_RUNS = intraword:fault=intraword,bank=6,macro=1,address=77,aggressor_bit=12,victim_bit=13 \
                     intraword_narrow:fault=intraword,bank=3,macro=6,address=21,aggressor_bit=30,victim_bit=29
ECO_BIST_RUNS      = $(BIST_RUNS) $(ECO_INTRAWORD_RUNS)
comma := ,

.PHONY: eco-bist-before
eco-bist-before: eco-src
	$(MAKE) --no-print-directory bist-netlist CHECK_TB=$(ECO_SRC)/tb BIST_WORK=$(ECO_CHECKS)/bist_before \
	    BIST_REPORT=$(ECO_CHECKS)/bist_before.txt BIST_RUNS="$(BIST_RUNS) $(addsuffix $(comma)expect=0,$(ECO_INTRAWORD_RUNS))"
# The ECO's cells that the bank's frozen check lets through, written into
# a committed part of its configuration. Run again after a change to the
# ECO, and commit the result.
.PHONY: eco-frozen-list
eco-frozen-list: $(ECO_BANK)/final.odb
	python3 scripts/eco_frozen.py --removed $(ECO_BANK)/cells_removed.txt --added $(ECO_BANK)/cells_added.txt \
	    --out signoff/rpe_bank_eco.frozen.toml
