# Release 1.2: spare-cell groups and decap fill at both levels, as a
# physical ECO on the routed levels of release 1.1. Included by the
# Makefile after eco/eco.mk; every rule runs from the root of the checkout.

SPARE_BUILD ?= build/spare
SPARE_BANK  ?= $(SPARE_BUILD)/rpe_bank
SPARE_TOP   ?= $(SPARE_BUILD)/rpe_top
SPARE_STAGE := flow/spare/common.tcl $(BANK_COMMON)

# the routed layouts that the stages start from: those of release 1.1, or
# a speed grade's own
SPARE_BANK_START ?= $(ECO_BANK)
SPARE_TOP_START  ?= $(ECO_TOP)

# group contents, LVT alone
spare_cells = $(addsuffix _ASAP7_75t_L,$(1))
SPARE_LOGIC      := INVx1 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 \
                    XOR2x2 XNOR2x2 AND2x2 OR2x2 AO21x1 AO22x1 TIEHIx1 TIELOx1
SPARE_BANK_CELLS := $(call spare_cells,$(SPARE_LOGIC) SDFHx1 DFFASRHQNx1)
SPARE_TOP_CELLS  := $(call spare_cells,$(SPARE_LOGIC) SDFHx1 DFFHQNx1 DFFASRHQNx1)

# group pitch, from the reach of a fix at the slow corner
SPARE_BANK_PITCH ?= 20
SPARE_TOP_PITCH  ?= 50

# decap where it fits, in the flavours that the levels use, then fillers
SPARE_DECAP := $(foreach flavour,L SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavour)))

SPARE_ENV = FLOW_COMMON=flow/common FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" \
            SPARE_TIE_LOW=TIELOx1_ASAP7_75t_L SPARE_TIE_HIGH=TIEHIx1_ASAP7_75t_L SPARE_HIGH_PINS=SETN \
            SPARE_TIE_FANOUT=16 SPARE_GROUP_WIDTH=5 SPARE_DISPLACEMENT="40 10" SPARE_DECAP="$(SPARE_DECAP)"
SPARE_BANK_ENV = $(SPARE_ENV) FLOW_BUILD=$(SPARE_BANK) FLOW_MACRO_LEFS="$(BANK_LEFS)" \
                 FLOW_LAYERS=$(BANK_LAYERS) FLOW_CLOCK_LAYERS=$(BANK_CLOCK_LAYERS) \
                 SPARE_START=$(SPARE_BANK_START)/final.odb SPARE_PITCH=$(SPARE_BANK_PITCH) SPARE_CELLS="$(SPARE_BANK_CELLS)" \
                 SPARE_FILL="FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*"
SPARE_TOP_ENV  = $(SPARE_ENV) FLOW_BUILD=$(SPARE_TOP) FLOW_MACRO_LEFS=$(SPARE_BANK)/abstract/rpe_bank.lef \
                 FLOW_LAYERS=M2-M7 FLOW_CLOCK_LAYERS=M4-M7 \
                 SPARE_START=$(SPARE_TOP_START)/final.def SPARE_PITCH=$(SPARE_TOP_PITCH) SPARE_CELLS="$(SPARE_TOP_CELLS)" \
                 SPARE_FILL="FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R"

.PHONY: spare-bank spare-top spare-bank-views spare-clean

# The settings above reach the stages through a copy that is rewritten
# only when they change.
$(SPARE_BUILD)/%.settings: FORCE
	mkdir -p $(@D)
	echo '$(SPARE_$(if $(filter rpe_bank,$*),BANK,TOP)_ENV)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Stages of each level, each from the one before, the first from the
# level's 1.1 layout: groups, tie cells with the global routes of their
# nets, decap and fill, detailed routes, and the final database.
SPARE_STAGES := 1_groups:place 2_ties:ties 3_fill:fill 4_route:route final:final
define spare_stages
$(1)/1_groups.odb: $(2) $(SPARE_BUILD)/$(notdir $(1)).settings $(SPARE_STAGE)
$(1)/2_ties.odb: $(1)/1_groups.odb
$(1)/3_fill.odb: $(1)/2_ties.odb
$(1)/4_route.odb: $(1)/3_fill.odb
$(1)/final.odb: $(1)/4_route.odb
$(foreach stage,$(SPARE_STAGES),
$(1)/$(word 1,$(subst :, ,$(stage))).odb: flow/spare/$(word 2,$(subst :, ,$(stage))).tcl
	mkdir -p $$(@D)
	env $$($(3)) $$(call PNR_RUN,$(1)/$(word 1,$(subst :, ,$(stage)))) flow/spare/$(word 2,$(subst :, ,$(stage))).tcl)
endef
$(eval $(call spare_stages,$(SPARE_BANK),$(SPARE_BANK_START)/final.odb,SPARE_BANK_ENV))
$(eval $(call spare_stages,$(SPARE_TOP),$(SPARE_TOP_START)/final.odb $(SPARE_BANK)/abstract/rpe_bank.lef,SPARE_TOP_ENV))

# parasitics, layout, views, report and picture, by the released bank's scripts
$(SPARE_BANK)/%: export FLOW_COMMON = flow/common
$(SPARE_BANK)/%: export FLOW_BUILD = $(SPARE_BANK)
$(SPARE_BANK)/%: export FLOW_TECH_LEF = $(TECH_LEF)
$(SPARE_BANK)/%: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(SPARE_BANK)/%: export FLOW_MACRO_LEFS = $(BANK_LEFS)
$(SPARE_BANK)/%: export FLOW_LIBS_SLOW = $(LIBS_SS)
$(SPARE_BANK)/%: export FLOW_LIBS_FAST = $(LIBS_FF)
$(SPARE_BANK)/%: export FLOW_MACRO_LIBS = $(BANK_VIEWS)
$(SPARE_BANK)/%: export FLOW_SDC = $(BANK_SDC)
$(SPARE_BANK)/%: export FLOW_RC = $(KIT_RC)
$(SPARE_BANK)/%: export FLOW_RCX = $(KIT)/rcx_patterns.rules
$(SPARE_BANK)/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(SPARE_BANK)/%: export FLOW_LAYERS := $(BANK_LAYERS)
$(SPARE_BANK)/%: export FLOW_CLOCK_LAYERS := $(BANK_CLOCK_LAYERS)
$(SPARE_BANK)/%: export BANK_LOOP_PINS := $(BANK_LOOP_PINS)

$(SPARE_BANK)/final.spef: $(SPARE_BANK)/final.odb flow/bank/extract.tcl
	FLOW_STAGE=final $(call PNR_RUN,$(SPARE_BANK)/final_extract) flow/bank/extract.tcl
$(SPARE_BANK)/final.gds: $(SPARE_BANK)/final.odb flow/common/stream.py
	$(STREAM) $(SPARE_BANK)/final.def $@.tmp --tech $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(BANK_LEFS) \
	    --cells $(KIT_GDS) --empty fakeregfile > $(SPARE_BANK)/final_stream.log 2>&1 || { cat $(SPARE_BANK)/final_stream.log; exit 1; }
	mv $@.tmp $@
$(SPARE_BANK)/final.rpt: $(SPARE_BANK)/final.odb $(SPARE_BANK)/final.spef flow/bank/report.tcl
	FLOW_STAGE=final FLOW_TREE=1 FLOW_WIRES=routed $(call PNR_RUN,$(SPARE_BANK)/final_report) flow/bank/report.tcl > $@.tmp
	mv $@.tmp $@
$(SPARE_BANK)/rpe_bank.chains.csv: $(SPARE_BANK)/rpe_bank.pins.csv
$(SPARE_BANK)/rpe_bank.pins.csv: $(SPARE_BANK)/final.odb flow/common/layout_views.tcl
	FLOW_ODB=$< FLOW_LEF_OUT= FLOW_PINS_OUT=$@ FLOW_CHAINS_OUT=$(SPARE_BANK)/rpe_bank.chains.csv \
	    $(call PNR_RUN,$(SPARE_BANK)/layout_views) flow/common/layout_views.tcl > /dev/null

# LEF and a timing view per corner, each corner in a session of its own
$(SPARE_BANK)/abstract/rpe_bank.lef: $(SPARE_BANK)/final.odb $(SPARE_BANK)/final.spef flow/bank/abstract.tcl $(BANK_SDC)
	FLOW_STAGE=final FLOW_VIEW_CORNER=fast FLOW_VIEW_LIBS="$(LIBS_FF)" \
	    $(call PNR_RUN,$(SPARE_BANK)/abstract_fast) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(LIBS_TT)" \
	    $(call PNR_RUN,$(SPARE_BANK)/abstract_typical) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=slow FLOW_VIEW_LIBS="$(LIBS_SS)" \
	    $(call PNR_RUN,$(SPARE_BANK)/abstract_slow) flow/bank/abstract.tcl

# pictures with the spare groups marked
$(SPARE_BANK)/final.png: $(SPARE_BANK)/final.odb flow/spare/picture.tcl
	FLOW_HIDDEN_LAYERS=M6 FLOW_PICTURE_WIDTH=400 FLOW_PICTURE=$@ \
	    $(PICTURE) flow/spare/picture.tcl > $(SPARE_BANK)/final_picture.log 2>&1 || { tail -3 $(SPARE_BANK)/final_picture.log; exit 1; }
$(SPARE_TOP)/final.png: $(SPARE_TOP)/final.odb flow/spare/picture.tcl
	env $(SPARE_TOP_ENV) FLOW_HIDDEN_LAYERS="M7 M8 M9 V7 V8" FLOW_PICTURE_WIDTH=600 FLOW_PICTURE=$@ \
	    $(PICTURE) flow/spare/picture.tcl > $(SPARE_TOP)/final_picture.log 2>&1 || { tail -3 $(SPARE_TOP)/final_picture.log; exit 1; }

spare-bank-views: $(SPARE_BANK)/abstract/rpe_bank.lef $(SPARE_BANK)/rpe_bank.chains.csv
spare-bank: $(SPARE_BANK)/final.gds $(SPARE_BANK)/final.rpt spare-bank-views $(SPARE_BANK)/final.png

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/final.odb scripts/top_gds.py $(SPARE_BANK)/final.gds
	python3 scripts/top_gds.py --def $(SPARE_TOP)/final.def --top rpe_top --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SPARE_BANK)/abstract/rpe_bank.lef --gds $(TOP_CELL_GDS) $(SPARE_BANK)/final.gds \
	    --allow-empty 'fakeregfile_.*' --out $@ > $(SPARE_TOP)/final_gds.log 2>&1 || { tail -5 $(SPARE_TOP)/final_gds.log; exit 1; }

spare-top: $(SPARE_TOP)/final.gds $(SPARE_TOP)/final.png

spare-clean:
	rm -rf $(SPARE_BUILD)

# Figures of the plan. The reach comes from timing both levels of release
# 1.1 as signed off, so it reads that release's sign-off outputs.
spare_kinds = $(shell echo '$(patsubst %_ASAP7_75t_L,%,$(1))' | tr A-Z a-z)
SPARE_DECAP_SIZES := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1
.PHONY: spare-plan spare-cells
spare-plan:
	mkdir -p $(SPARE_BUILD)/plan
	python3 scripts/spare_plan.py --libs-ss $(LIBS_SS) --rc $(KIT_RC) --out $(SPARE_BUILD)/plan \
	    --json $(SPARE_BUILD)/plan/plan.json > $(SPARE_BUILD)/plan/plan.txt || { cat $(SPARE_BUILD)/plan/plan.txt; exit 1; }
	cat $(SPARE_BUILD)/plan/plan.txt

# leakage of the spare kinds and the decap cells' capacitance and leakage,
# then the totals of each level's layout
spare-cells: $(SPARE_BANK)/final.odb $(SPARE_TOP)/final.odb
	mkdir -p $(SPARE_BUILD)/cells
	python3 scripts/spare_cells.py --cells $(patsubst %_ASAP7_75t_L,%,$(sort $(SPARE_BANK_CELLS) $(SPARE_TOP_CELLS))) \
	    --libs-ss $(LIBS_SS) --libs-tt $(LIBS_TT) --libs-ff $(LIBS_FF) \
	    --decaps $(SPARE_DECAP_SIZES) $(addsuffix _ASAP7_75t_SL,$(SPARE_DECAP_SIZES)) \
	    --netlist $(KIT_CDL) --models $(KIT_MODELS) --lef $(filter-out %_R_1x_220121a.lef,$(CELL_LEFS)) \
	    --work $(SPARE_BUILD)/cells/spice --json $(SPARE_BUILD)/cells/cells.json > $(SPARE_BUILD)/cells/cells.txt \
	    || { cat $(SPARE_BUILD)/cells/cells.txt; exit 1; }
	python3 scripts/spare_totals.py --cells $(SPARE_BUILD)/cells/cells.json \
	    --level rpe_bank=$(SPARE_BANK)/final.def rpe_top=$(SPARE_TOP)/final.def >> $(SPARE_BUILD)/cells/cells.txt \
	    || { cat $(SPARE_BUILD)/cells/cells.txt; exit 1; }
	cat $(SPARE_BUILD)/cells/cells.txt

# sign-off of release 1.2, bank first
.PHONY: spare-bank-signoff spare-top-signoff spare-bench spare-checks check-spare-reach spare-timing-reports
spare-bank-signoff: spare-bank eco-src
	$(SIGNOFF) run signoff/rpe_bank_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

spare-top-signoff: spare-top eco-src
	$(SIGNOFF) run signoff/rpe_top_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Lock, design and testbench of the 1.2 configurations, as CI runs them.
# They run under names of their own, because a run empties its folder and
# the top's levels check and the project's checks read the sign-off runs'.
spare-bench: eco-src
	$(SIGNOFF) run signoff/rpe_bank_spare.toml -D run=-bench --only lock,design
	$(SIGNOFF) run signoff/rpe_top_spare.toml -D run=-bench --only lock,design,bench

# The project's own checks on the 1.2 sign-off outputs, with the sources
# of 1.1, which 1.2 does not change, and the spare reach.
SPARE_CHECKS ?= build/checks-spare
SPARE_CHECK_VARS = CHECKS=$(SPARE_CHECKS) CHECK_TB=$(ECO_SRC)/tb CHECK_DESIGN=$(ECO_SRC)/design.json \
                   CHECK_BANK_DESIGN=$(ECO_SRC)/rpe_bank.json \
                   CHECK_BANK_FINAL=build/signoff/rpe_bank_spare/layout/final.v \
                   CHECK_TOP_FINAL=build/signoff/rpe_top_spare/layout/final.v \
                   CHECK_BANK_DEF=build/signoff/rpe_bank_spare/layout/final.def \
                   CHECK_TOP_DEF=build/signoff/rpe_top_spare/layout/final.def \
                   CHECK_BANK_SPEF='build/signoff/rpe_bank_spare/parasitics/{corner}.spef' \
                   CHECK_TOP_SPEF='build/signoff/rpe_top_spare/parasitics/{corner}.spef' \
                   TOP_BANK_VIEWS=$(SPARE_BANK)/abstract \
                   DROP_BANK_ODB=$(SPARE_BANK)/final.odb DROP_TOP_ODB=$(SPARE_TOP)/final.odb \
                   DROP_WORK=$(SPARE_CHECKS)/drop DROP_REPORT=$(SPARE_CHECKS)/drop.txt \
                   DROP_TOP_NETLIST=build/signoff/rpe_top_spare/layout/final.v \
                   DROP_BANK_NETLIST=build/signoff/rpe_bank_spare/layout/final.v \
                   DROP_TOP_SPEF=build/signoff/rpe_top_spare/parasitics/TT.spef \
                   DROP_BANK_SPEF=build/signoff/rpe_bank_spare/parasitics/TT.spef \
                   BIST_TOP_NETLIST=build/signoff/rpe_top_spare/layout/final.v \
                   BIST_BANK_NETLIST=build/signoff/rpe_bank_spare/layout/final.v \
                   BIST_WORK=$(SPARE_CHECKS)/bist_netlist BIST_REPORT=$(SPARE_CHECKS)/bist_netlist.txt \
                   BIST_RUNS="$(ECO_BIST_RUNS)"

spare-checks: eco-src
	$(MAKE) --no-print-directory checks $(SPARE_CHECK_VARS)
	$(MAKE) --no-print-directory check-spare-reach

# The reach of the plan, from the slack that nine in ten cells keep at SS.
# The check must fail on a copy of each layout that keeps group 0 alone.
SPARE_REACH_BANK ?= 29.4
SPARE_REACH_TOP  ?= 64.1
SPARE_REACH_RUN = python3 scripts/spare_reach.py --lef $(CELL_LEFS) $(BANK_LEFS)
SPARE_STRIP = python3 -c 'import re,sys; t=open(sys.argv[1]).read(); h,s,r=t.partition("\nEND COMPONENTS"); \
    h,n=re.subn(r"\n *- spare_(?!0_)\d+_[^;]*;","",h); \
    h=re.sub(r"\nCOMPONENTS (\d+) ;",lambda m:"\nCOMPONENTS %d ;"%(int(m[1])-n),h,count=1); open(sys.argv[2],"w").write(h+s+r)'
check-spare-reach:
	mkdir -p $(SPARE_CHECKS)/reach
	$(SPARE_REACH_RUN) --def build/signoff/rpe_bank_spare/layout/final.def --bound $(SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(SPARE_CHECKS)/reach/rpe_bank.txt \
	    || { cat $(SPARE_CHECKS)/reach/rpe_bank.txt; exit 1; }
	$(SPARE_REACH_RUN) $(SPARE_BANK)/abstract/rpe_bank.lef --def build/signoff/rpe_top_spare/layout/final.def \
	    --bound $(SPARE_REACH_TOP) --kinds $(call spare_kinds,$(SPARE_TOP_CELLS)) > $(SPARE_CHECKS)/reach/rpe_top.txt \
	    || { cat $(SPARE_CHECKS)/reach/rpe_top.txt; exit 1; }
	$(SPARE_STRIP) build/signoff/rpe_bank_spare/layout/final.def $(SPARE_CHECKS)/reach/rpe_bank_group0.def
	! $(SPARE_REACH_RUN) --def $(SPARE_CHECKS)/reach/rpe_bank_group0.def --bound $(SPARE_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) > $(SPARE_CHECKS)/reach/rpe_bank_group0.txt
	grep -q "^spare reach FAIL" $(SPARE_CHECKS)/reach/rpe_bank_group0.txt
	cat $(SPARE_CHECKS)/reach/rpe_bank.txt $(SPARE_CHECKS)/reach/rpe_top.txt
	@echo "check-spare-reach: both levels within the reach; the bank with group 0 alone fails as it must"

spare-timing-reports:
	$(MAKE) --no-print-directory timing-reports REPORTS=build/reports-spare \
	    REPORT_BANK_NETLIST=build/signoff/rpe_bank_spare/layout/final.v \
	    REPORT_TOP_NETLIST=build/signoff/rpe_top_spare/layout/final.v \
	    REPORT_BANK_SPEF='build/signoff/rpe_bank_spare/parasitics/{corner}.spef' \
	    REPORT_TOP_SPEF='build/signoff/rpe_top_spare/parasitics/{corner}.spef'
