# Release 1.3: revision 2 of the engine as a metal-only ECO on the routed
# layouts of release 1.2. Included by the Makefile after eco/rev2.mk;
# every rule runs from the root of the checkout.

.PHONY: rev2-synth

# Synthesis of revision 2 at each level, with the scripts and arguments of
# the level's own synthesis. It is the reference of the equivalence check,
# not a layout's netlist: the layouts keep the 1.2 netlists, rewired.
REV2_BANK_FILES = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(REV2_SRC)/rpe_bank.json)
REV2_TOP_RTL    = $(REV2_SRC)/rtl/rpe_pkg.sv $$(ls $(REV2_SRC)/rtl/*.sv | grep -v /rpe_pkg.sv)
rev2-synth: $(REV2_BANK)/synth/synth.v $(REV2_TOP)/synth/synth.v

# Each follows the contents of its RTL, so that a change of the testbench
# alone synthesizes nothing.
.PHONY: rev2-synth-inputs
$(REV2_BANK)/synth/inputs.sha256 $(REV2_TOP)/synth/inputs.sha256: rev2-synth-inputs
rev2-synth-inputs: rev2-src
	mkdir -p $(REV2_BANK)/synth $(REV2_TOP)/synth
	sha256sum $(REV2_BANK_FILES) $(BANK_SDC) $(SYNTH_SCRIPT) > $(REV2_BANK)/synth/inputs.sha256.new
	sha256sum $(REV2_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) > $(REV2_TOP)/synth/inputs.sha256.new
	for level in $(REV2_BANK) $(REV2_TOP); do \
	    if cmp -s $$level/synth/inputs.sha256.new $$level/synth/inputs.sha256; then rm $$level/synth/inputs.sha256.new; \
	    else mv $$level/synth/inputs.sha256.new $$level/synth/inputs.sha256; fi; \
	done

$(REV2_BANK)/synth/synth.v: $(REV2_BANK)/synth/inputs.sha256 $(BANK_VIEWS)
	mkdir -p $(@D)
	$(call SYNTH_RUN,$(REV2_BANK)/synth/synth) -top rpe_bank -out $(@D) -sdc $(BANK_SDC) \
	    -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) -dont_use "$(DONT_USE)" \
	    -libs "$(LIBS_SS) $(BANK_VIEWS)" -files "$(REV2_BANK_FILES)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

$(REV2_TOP)/synth/synth.v: $(REV2_TOP)/synth/inputs.sha256 $(TOP_BANK_LEF)
	mkdir -p $(@D)
	$(call SYNTH_RUN,$(REV2_TOP)/synth/synth) -top rpe_top -out $(@D) \
	    -sdc $(TOP_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) \
	    -libs "$(LIBS_SS) $(TOP_BANK_LIB_SLOW)" -files "$(REV2_TOP_RTL)" -blackbox rpe_bank \
	    -dont_use "$(TOP_DONT_USE)" > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }

# The change table of each level, from its 1.2 netlist and places and the
# two syntheses. The bank's /8 severity readers each take the next bit up;
# each identifier bit that changes loses or gains the term that selects the
# identifier (the TAP in Capture-DR with IDCODE, the AHB read of word 0).
REV2_TABLE_RUN = python3 scripts/rev2_table.py --libs $(LIBS_SS) --rc $(KIT_RC) --tie-fanout 16
REV2_TAP_SELECT  := u_ctrl.u_tap.instruction=1,u_ctrl.u_tap.state=6
REV2_AHB_SELECT  := u_ctrl.u_ahb_slave.data_index=0
.PHONY: rev2-table rev2-table-check
rev2-table: $(REV2_BANK)/table.csv $(REV2_TOP)/table.csv

$(REV2_BANK)/table.csv: $(SPARE_BANK)/final.odb $(REV2_BANK)/synth/synth.v \
        $(ECO_BANK)/synth/synth.v scripts/rev2_table.py
	mkdir -p $(@D)
	$(REV2_TABLE_RUN) --netlist $(SPARE_BANK)/final.v --def $(SPARE_BANK)/final.def --top rpe_bank \
	    --synth $(REV2_BANK)/synth/synth.v --released-synth $(ECO_BANK)/synth/synth.v --lef $(CELL_LEFS) $(BANK_LEFS) \
	    --reach $(SPARE_REACH_BANK) --shift u_level8.view_severity --out $@.tmp > $(@D)/table.txt \
	    || { cat $(@D)/table.txt; exit 1; }
	mv $@.tmp $@
	cat $(@D)/table.txt

$(REV2_TOP)/table.csv: $(SPARE_TOP)/final.odb $(REV2_TOP)/synth/synth.v $(TOP_NETLIST) scripts/rev2_table.py
	mkdir -p $(@D)
	$(REV2_TABLE_RUN) --netlist $(SPARE_TOP)/final.v --def $(SPARE_TOP)/final.def --top rpe_top \
	    --synth $(REV2_TOP)/synth/synth.v --released-synth $(TOP_NETLIST) --lef $(CELL_LEFS) $(SPARE_BANK)/abstract/rpe_bank.lef \
	    --reach $(SPARE_REACH_TOP) --identifier register:u_ctrl.u_tap.data_shift:15250001:25250001:$(REV2_TAP_SELECT) \
	    --identifier port:hrdata:52504531:52504532:$(REV2_AHB_SELECT) --out $@.tmp > $(@D)/table.txt \
	    || { cat $(@D)/table.txt; exit 1; }
	mv $@.tmp $@
	cat $(@D)/table.txt

# The committed tables are the reviewed change. The layout takes a derived
# table only where it equals the committed one.
rev2-table-check: $(REV2_BANK)/table.checked $(REV2_TOP)/table.checked
$(REV2_BUILD)/%/table.checked: $(REV2_BUILD)/%/table.csv eco/rev2/%.table.csv
	grep -v '^#' eco/rev2/$*.table.csv | diff - $< > $@.diff || { cat $@.diff; echo "$< differs from eco/rev2/$*.table.csv"; exit 1; }
	mv $@.diff $@

# Stages of each level, each from the one before, the first from the
# level's 1.2 layout: the changes inside an incremental global route, the
# detailed routes of the changed nets, and the final database.
REV2_ENV = FLOW_COMMON=flow/common FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)"
REV2_BANK_ENV = $(REV2_ENV) FLOW_BUILD=$(REV2_BANK) FLOW_MACRO_LEFS="$(BANK_LEFS)" \
                FLOW_LAYERS=$(BANK_LAYERS) FLOW_CLOCK_LAYERS=$(BANK_CLOCK_LAYERS) \
                REV2_START=$(SPARE_BANK)/final.odb REV2_TABLE=$(REV2_BANK)/table.csv
# The top routes with its own layers. With M7 left out, the router took the
# banks' M5 obstructions for shorts against 8,080 released wires.
REV2_TOP_ENV  = $(REV2_ENV) FLOW_BUILD=$(REV2_TOP) FLOW_MACRO_LEFS=$(REV2_BANK)/abstract/rpe_bank.lef \
                FLOW_LAYERS=M2-M7 FLOW_CLOCK_LAYERS=M4-M7 \
                REV2_START=$(SPARE_TOP)/final.def REV2_TABLE=$(REV2_TOP)/table.csv
REV2_STAGE := flow/rev2/common.tcl $(BANK_COMMON)

# The settings reach the stages through a copy that is rewritten only when
# they change.
$(REV2_BUILD)/%.settings: FORCE
	mkdir -p $(@D)
	echo '$(REV2_$(if $(filter rpe_bank,$*),BANK,TOP)_ENV)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define rev2_stages
$(1)/1_connect.odb: $(2) $(1)/table.checked $(REV2_BUILD)/$(notdir $(1)).settings flow/rev2/connect.tcl $(REV2_STAGE)
	env $$($(3)) $$(call PNR_RUN,$(1)/1_connect) flow/rev2/connect.tcl
$(1)/2_route.odb: $(1)/1_connect.odb flow/rev2/route.tcl
	env $$($(3)) $$(call PNR_RUN,$(1)/2_route) flow/rev2/route.tcl
$(1)/final.odb: $(1)/2_route.odb flow/rev2/final.tcl
	env $$($(3)) $$(call PNR_RUN,$(1)/final) flow/rev2/final.tcl
endef
$(eval $(call rev2_stages,$(REV2_BANK),$(SPARE_BANK)/final.odb,REV2_BANK_ENV))
$(eval $(call rev2_stages,$(REV2_TOP),$(SPARE_TOP)/final.odb $(REV2_BANK)/abstract/rpe_bank.lef,REV2_TOP_ENV))

# parasitics, layout, views, report and picture of the bank, by the
# released bank's scripts
$(REV2_BANK)/%: export FLOW_COMMON = flow/common
$(REV2_BANK)/%: export FLOW_BUILD = $(REV2_BANK)
$(REV2_BANK)/%: export FLOW_TECH_LEF = $(TECH_LEF)
$(REV2_BANK)/%: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(REV2_BANK)/%: export FLOW_MACRO_LEFS = $(BANK_LEFS)
$(REV2_BANK)/%: export FLOW_LIBS_SLOW = $(LIBS_SS)
$(REV2_BANK)/%: export FLOW_LIBS_FAST = $(LIBS_FF)
$(REV2_BANK)/%: export FLOW_MACRO_LIBS = $(BANK_VIEWS)
$(REV2_BANK)/%: export FLOW_SDC = $(BANK_SDC)
$(REV2_BANK)/%: export FLOW_RC = $(KIT_RC)
$(REV2_BANK)/%: export FLOW_RCX = $(KIT)/rcx_patterns.rules
$(REV2_BANK)/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(REV2_BANK)/%: export FLOW_LAYERS := $(BANK_LAYERS)
$(REV2_BANK)/%: export FLOW_CLOCK_LAYERS := $(BANK_CLOCK_LAYERS)
$(REV2_BANK)/%: export BANK_LOOP_PINS := $(BANK_LOOP_PINS)

$(REV2_BANK)/final.spef: $(REV2_BANK)/final.odb flow/bank/extract.tcl
	FLOW_STAGE=final $(call PNR_RUN,$(REV2_BANK)/final_extract) flow/bank/extract.tcl
$(REV2_BANK)/final.gds: $(REV2_BANK)/final.odb flow/common/stream.py
	$(STREAM) $(REV2_BANK)/final.def $@.tmp --tech $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(BANK_LEFS) \
	    --cells $(KIT_GDS) --empty fakeregfile > $(REV2_BANK)/final_stream.log 2>&1 || { cat $(REV2_BANK)/final_stream.log; exit 1; }
	mv $@.tmp $@
$(REV2_BANK)/final.rpt: $(REV2_BANK)/final.odb $(REV2_BANK)/final.spef flow/bank/report.tcl
	FLOW_STAGE=final FLOW_TREE=1 FLOW_WIRES=routed $(call PNR_RUN,$(REV2_BANK)/final_report) flow/bank/report.tcl > $@.tmp
	mv $@.tmp $@
$(REV2_BANK)/rpe_bank.chains.csv: $(REV2_BANK)/rpe_bank.pins.csv
$(REV2_BANK)/rpe_bank.pins.csv: $(REV2_BANK)/final.odb flow/common/layout_views.tcl
	FLOW_ODB=$< FLOW_LEF_OUT= FLOW_PINS_OUT=$@ FLOW_CHAINS_OUT=$(REV2_BANK)/rpe_bank.chains.csv \
	    $(call PNR_RUN,$(REV2_BANK)/layout_views) flow/common/layout_views.tcl > /dev/null

# LEF and a timing view per corner, each corner in a session of its own
$(REV2_BANK)/abstract/rpe_bank.lef: $(REV2_BANK)/final.odb $(REV2_BANK)/final.spef flow/bank/abstract.tcl $(BANK_SDC)
	FLOW_STAGE=final FLOW_VIEW_CORNER=fast FLOW_VIEW_LIBS="$(LIBS_FF)" \
	    $(call PNR_RUN,$(REV2_BANK)/abstract_fast) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(LIBS_TT)" \
	    $(call PNR_RUN,$(REV2_BANK)/abstract_typical) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=slow FLOW_VIEW_LIBS="$(LIBS_SS)" \
	    $(call PNR_RUN,$(REV2_BANK)/abstract_slow) flow/bank/abstract.tcl

.PHONY: rev2-bank rev2-bank-views rev2-top
rev2-bank-views: $(REV2_BANK)/abstract/rpe_bank.lef $(REV2_BANK)/rpe_bank.chains.csv
rev2-bank: $(REV2_BANK)/final.gds $(REV2_BANK)/final.rpt rev2-bank-views

$(REV2_TOP)/final.gds: $(REV2_TOP)/final.odb scripts/top_gds.py $(REV2_BANK)/final.gds
	python3 scripts/top_gds.py --def $(REV2_TOP)/final.def --top rpe_top --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(REV2_BANK)/abstract/rpe_bank.lef --gds $(TOP_CELL_GDS) $(REV2_BANK)/final.gds \
	    --allow-empty 'fakeregfile_.*' --out $@ > $(REV2_TOP)/final_gds.log 2>&1 || { tail -5 $(REV2_TOP)/final_gds.log; exit 1; }

rev2-top: $(REV2_TOP)/final.gds

# Mask layers that 1.3 changes against 1.2, for the hand-off. The change
# table moves cell pins, which the router reaches from M2 through V1. The
# pads of those vias lie on the cells' own M1 pins, so V1 is the lowest mask
# that may change.
MASK_LAYERS = python3 scripts/mask_layers.py --layers $(KIT_LAYERS)
REV2_MASKS  = $(REV2_BUILD)/masks
REV2_LOWEST_MASK := V1
.PHONY: rev2-masks rev2-masks-check

rev2-masks: $(REV2_MASKS)/rpe_bank.txt $(REV2_MASKS)/rpe_top.txt rev2-masks-check

$(REV2_MASKS)/%.txt: $(SPARE_BUILD)/%/final.gds $(REV2_BUILD)/%/final.gds scripts/mask_layers.py
	mkdir -p $(@D)
	$(MASK_LAYERS) --before $< --after $(REV2_BUILD)/$*/final.gds --top $* --lowest $(REV2_LOWEST_MASK) --out $@.new \
	    > $(@D)/$*.log || { tail -3 $@.new; exit 1; }
	mv $@.new $@

# a copy of the 1.2 bank with one cell moved by one site must fail
rev2-masks-check: $(SPARE_BANK)/final.gds scripts/mask_layers.py
	mkdir -p $(REV2_MASKS)
	$(MASK_LAYERS) --move-one --cell-lef $(firstword $(CELL_LEFS)) --before $(SPARE_BANK)/final.gds \
	    --top rpe_bank --out $(REV2_MASKS)/moved.gds
	if $(MASK_LAYERS) --before $(SPARE_BANK)/final.gds --after $(REV2_MASKS)/moved.gds --top rpe_bank \
	    --lowest $(REV2_LOWEST_MASK) --out $(REV2_MASKS)/moved.txt > $(REV2_MASKS)/moved.log; then \
	    echo "mask_layers.py passed a moved cell"; exit 1; fi
	grep "^  moved " $(REV2_MASKS)/moved.txt || { echo "mask_layers.py did not name the moved cell"; exit 1; }

# sign-off of release 1.3, bank first
.PHONY: rev2-bank-signoff rev2-top-signoff rev2-bench rev2-checks check-rev2-reach rev2-timing-reports
rev2-bank-signoff: rev2-bank rev2-synth rev2-src
	$(SIGNOFF) run signoff/rpe_bank_rev2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

rev2-top-signoff: rev2-top rev2-synth rev2-src
	$(SIGNOFF) run signoff/rpe_top_rev2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Lock, design and testbench of the 1.3 configurations, as CI runs them,
# under names of their own.
rev2-bench: rev2-src
	$(SIGNOFF) run signoff/rpe_bank_rev2.toml -D run=-bench --only lock,design
	$(SIGNOFF) run signoff/rpe_top_rev2.toml -D run=-bench --only lock,design,bench

# The project's own checks on the 1.3 sign-off outputs, with the sources of
# revision 2, then the reach of the spares left and the mask list.
REV2_CHECKS ?= build/checks-rev2
REV2_CHECK_VARS = CHECKS=$(REV2_CHECKS) CHECK_TB=$(REV2_SRC)/tb CHECK_DESIGN=$(REV2_SRC)/design.json \
                  CHECK_BANK_DESIGN=$(REV2_SRC)/rpe_bank.json \
                  CHECK_BANK_FINAL=build/signoff/rpe_bank_rev2/layout/final.v \
                  CHECK_TOP_FINAL=build/signoff/rpe_top_rev2/layout/final.v \
                  CHECK_BANK_DEF=build/signoff/rpe_bank_rev2/layout/final.def \
                  CHECK_TOP_DEF=build/signoff/rpe_top_rev2/layout/final.def \
                  CHECK_BANK_SPEF='build/signoff/rpe_bank_rev2/parasitics/{corner}.spef' \
                  CHECK_TOP_SPEF='build/signoff/rpe_top_rev2/parasitics/{corner}.spef' \
                  TOP_BANK_VIEWS=$(REV2_BANK)/abstract \
                  DROP_BANK_ODB=$(REV2_BANK)/final.odb DROP_TOP_ODB=$(REV2_TOP)/final.odb \
                  DROP_WORK=$(REV2_CHECKS)/drop DROP_REPORT=$(REV2_CHECKS)/drop.txt \
                  DROP_TOP_NETLIST=build/signoff/rpe_top_rev2/layout/final.v \
                  DROP_BANK_NETLIST=build/signoff/rpe_bank_rev2/layout/final.v \
                  DROP_TOP_SPEF=build/signoff/rpe_top_rev2/parasitics/TT.spef \
                  DROP_BANK_SPEF=build/signoff/rpe_bank_rev2/parasitics/TT.spef \
                  BIST_TOP_NETLIST=build/signoff/rpe_top_rev2/layout/final.v \
                  BIST_BANK_NETLIST=build/signoff/rpe_bank_rev2/layout/final.v \
                  BIST_WORK=$(REV2_CHECKS)/bist_netlist BIST_REPORT=$(REV2_CHECKS)/bist_netlist.txt \
                  BIST_RUNS="$(ECO_BIST_RUNS)"

rev2-checks: rev2-src
	$(MAKE) --no-print-directory checks $(REV2_CHECK_VARS)
	$(MAKE) --no-print-directory check-rev2-reach rev2-masks

# The spares that revision 2 took are left out of the reach, and the kinds
# that they leave short are listed with their reach. The check must still
# fail on a copy of the bank with group 0 alone.
rev2_used = $(shell grep -v '^\#' $(1) | cut -d, -f2 | grep '^spare_' | sort -u)
check-rev2-reach: $(REV2_BANK)/table.csv $(REV2_TOP)/table.csv
	mkdir -p $(REV2_CHECKS)/reach
	$(SPARE_REACH_RUN) --def build/signoff/rpe_bank_rev2/layout/final.def --bound $(SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) --used $(call rev2_used,$(REV2_BANK)/table.csv) \
	    > $(REV2_CHECKS)/reach/rpe_bank.txt || { cat $(REV2_CHECKS)/reach/rpe_bank.txt; exit 1; }
	$(SPARE_REACH_RUN) $(REV2_BANK)/abstract/rpe_bank.lef --def build/signoff/rpe_top_rev2/layout/final.def \
	    --bound $(SPARE_REACH_TOP) --kinds $(call spare_kinds,$(SPARE_TOP_CELLS)) --used $(call rev2_used,$(REV2_TOP)/table.csv) \
	    > $(REV2_CHECKS)/reach/rpe_top.txt || { cat $(REV2_CHECKS)/reach/rpe_top.txt; exit 1; }
	$(SPARE_STRIP) build/signoff/rpe_bank_rev2/layout/final.def $(REV2_CHECKS)/reach/rpe_bank_group0.def
	! $(SPARE_REACH_RUN) --def $(REV2_CHECKS)/reach/rpe_bank_group0.def --bound $(SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(REV2_CHECKS)/reach/rpe_bank_group0.txt
	grep -q "^spare reach FAIL" $(REV2_CHECKS)/reach/rpe_bank_group0.txt
	cat $(REV2_CHECKS)/reach/rpe_bank.txt $(REV2_CHECKS)/reach/rpe_top.txt
	@echo "check-rev2-reach: the spares left are within the reach but for the holes listed; the bank with group 0 alone fails as it must"

# The timing reports add the worst slack through every pin that the change
# table rewires and every spare output that it uses, on 1.3 and, for the
# record, on the 1.2 sign-off outputs.
REV2_THROUGH = --through-bank $(REV2_BANK)/through.txt --through-top $(REV2_TOP)/through.txt
$(REV2_BANK)/through.txt $(REV2_TOP)/through.txt: $(REV2_BUILD)/%/through.txt: $(REV2_BUILD)/%/table.csv
	awk -F, '$$1 == "move" || $$1 == "spare" { print $$2 "/" $$4 }' $< | sort -u > $@

rev2-timing-reports: $(REV2_BANK)/through.txt $(REV2_TOP)/through.txt
	$(MAKE) --no-print-directory timing-reports REPORTS=build/reports-rev2 \
	    REPORT_BANK_NETLIST=build/signoff/rpe_bank_rev2/layout/final.v \
	    REPORT_TOP_NETLIST=build/signoff/rpe_top_rev2/layout/final.v \
	    REPORT_BANK_SPEF='build/signoff/rpe_bank_rev2/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='build/signoff/rpe_top_rev2/parasitics/{corner}.spef' REPORT_EXTRA='$(REV2_THROUGH)'

.PHONY: rev2-timing-before
rev2-timing-before: $(REV2_BANK)/through.txt $(REV2_TOP)/through.txt
	$(MAKE) --no-print-directory timing-reports REPORTS=build/reports-rev2-before \
	    REPORT_BANK_NETLIST=build/signoff/rpe_bank_spare/layout/final.v \
	    REPORT_TOP_NETLIST=build/signoff/rpe_top_spare/layout/final.v \
	    REPORT_BANK_SPEF='build/signoff/rpe_bank_spare/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='build/signoff/rpe_top_spare/parasitics/{corner}.spef' REPORT_EXTRA='$(REV2_THROUGH)'

# pictures with the changed nets marked, whole and around the change
$(REV2_BANK)/final.png: $(REV2_BANK)/final.odb flow/rev2/picture.tcl
	FLOW_HIDDEN_LAYERS=M6 FLOW_PICTURE_WIDTH=400 FLOW_PICTURE=$@ FLOW_PICTURE_ZOOM=$(REV2_BANK)/change.png \
	    $(PICTURE) flow/rev2/picture.tcl > $(REV2_BANK)/final_picture.log 2>&1 || { tail -3 $(REV2_BANK)/final_picture.log; exit 1; }
$(REV2_TOP)/final.png: $(REV2_TOP)/final.odb flow/rev2/picture.tcl
	env $(REV2_TOP_ENV) FLOW_HIDDEN_LAYERS="M7 M8 M9 V7 V8" FLOW_PICTURE_WIDTH=600 FLOW_PICTURE=$@ \
	    FLOW_PICTURE_ZOOM=$(REV2_TOP)/change.png \
	    $(PICTURE) flow/rev2/picture.tcl > $(REV2_TOP)/final_picture.log 2>&1 || { tail -3 $(REV2_TOP)/final_picture.log; exit 1; }

.PHONY: rev2-pictures
rev2-pictures: $(REV2_BANK)/final.png $(REV2_TOP)/final.png

# wire and vias of the changed nets on 1.2 and on 1.3, for the record
.PHONY: rev2-wires
rev2-wires: $(REV2_BANK)/wires.txt $(REV2_TOP)/wires.txt
$(REV2_BANK)/wires.txt $(REV2_TOP)/wires.txt: $(REV2_BUILD)/%/wires.txt: $(REV2_BUILD)/%/final.odb scripts/net_wires.py
	python3 scripts/net_wires.py --before $(SPARE_BUILD)/$*/final.def --after $(REV2_BUILD)/$*/final.def \
	    --nets $(REV2_BUILD)/$*/changed_nets.txt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
