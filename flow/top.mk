# Included by the Makefile after tools/tools.mk; every rule runs from the
# root of the checkout.

TOP_BUILD    ?= build/rpe_top
TOP_THREADS  ?= 4
TOP_SDC      := constraints/rpe_top.sdc
TOP_RTL      ?= rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_NETLIST  ?= $(TOP_BUILD)/synth/synth.v

# The bank is a black box here, seen through the views that its own flow
# writes from its routed database. The LEF is written last of the views,
# so it stands for all of them.
TOP_BANK_VIEWS   ?= build/rpe_bank/abstract
TOP_BANK_LEF      = $(TOP_BANK_VIEWS)/rpe_bank.lef
TOP_BANK_LIB_SLOW = $(TOP_BANK_VIEWS)/rpe_bank_slow.lib
TOP_BANK_LIB_FAST = $(TOP_BANK_VIEWS)/rpe_bank_fast.lib
TOP_BANK_LIB_TYPICAL = $(TOP_BANK_VIEWS)/rpe_bank_typical.lib

# layout settings of release 1.5 (flow/bank.mk), and the hold slack in ps
# below which the routed ECO stage repairs hold; empty, the stages run as
# before
LAYOUT_HOOKS ?=
LAYOUT_SDC_ON_WIRES ?=
TOP_ECO_HOLD ?=
TOP_EARLY_HOLD ?= 1

# The three-way derivative's return merge registers are legalised in a
# region of this width at the spine's east end; empty, in no region.
TOP_MERGE_REGION ?=

# The bump lattice is centred on the die, or on the rows of banks, where
# the current is (the three-way derivative, whose south strip is wide).
TOP_BUMP_CENTRE ?= die

# A released top's DEF whose pin places a new layout keeps; empty, the
# floorplan places the pins.
TOP_PIN_PLACES ?=

$(TOP_BUILD)/%: private THREADS = $(TOP_THREADS)

# The TAP controller is cleared by trst_n alone, so the top keeps the
# flops with an asynchronous set and reset that the bank never uses.
TOP_DONT_USE        = $(filter-out DFFASRHQN*,$(DONT_USE))
TOP_LAYOUT_DONT_USE = $(filter-out DFFASRHQN*,$(LAYOUT_DONT_USE))

TOP_ENV = FLOW_COMMON=flow/common FLOW_TOP=flow/top FLOW_BUILD=$(TOP_BUILD) \
          FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS= \
          FLOW_LIBS_SLOW="$(LIBS_SS)" FLOW_LIBS_FAST="$(LIBS_FF)" FLOW_LIBS_TYPICAL="$(LIBS_TT)" \
          FLOW_MACRO_LIBS= FLOW_RCX=$(KIT)/rcx_patterns.rules \
          FLOW_SDC=$(TOP_SDC) FLOW_RC=$(KIT_RC) FLOW_TRACKS=$(KIT_TRACKS) \
          FLOW_DONT_USE="$(TOP_LAYOUT_DONT_USE)" TOP_NETLIST=$(TOP_NETLIST) \
          TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) \
          TOP_BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) TOP_BANK_LIB_TYPICAL=$(TOP_BANK_LIB_TYPICAL) \
          FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_SDC_ON_WIRES=$(LAYOUT_SDC_ON_WIRES) FLOW_ECO_HOLD=$(TOP_ECO_HOLD) FLOW_EARLY_HOLD=$(TOP_EARLY_HOLD) \
          FLOW_BUMP_CENTRE=$(TOP_BUMP_CENTRE) FLOW_MERGE_REGION=$(TOP_MERGE_REGION) \
          FLOW_PIN_PLACES=$(if $(TOP_PIN_PLACES),$(TOP_BUILD)/pin_places.tcl) \
          SIGNOFF_MODE=func

.PHONY: top-returns top-synth top-floorplan top-grid top-scan top-place top-cts top-groute top-route top-eco top-final top-report top-gds top-picture top-early top-check top-flow top-signoff

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-grid: $(TOP_BUILD)/3_grid.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-groute: $(TOP_BUILD)/7_groute.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-flow: top-gds top-report check-drop top-picture top-check

# synthesis at the slow corner, the bank kept as a black box
$(TOP_BUILD)/synth/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_BANK_LEF) $(SYNTH_SCRIPT) $(TOP_SYNTH_SETTINGS)
	mkdir -p $(TOP_BUILD)/synth
	$(call SYNTH_RUN,$(TOP_BUILD)/synth/synth) -top rpe_top -out $(TOP_BUILD)/synth \
	    -sdc $(TOP_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) \
	    -libs "$(LIBS_SS) $(TOP_BANK_LIB_SLOW)" -files "$(TOP_RTL)" -blackbox rpe_bank \
	    -dont_use "$(TOP_DONT_USE)" > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	    { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }

# floorplan, banks, pins and taps
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl flow/top/common.tcl \
                              $(TOP_BANK_LEF) $(TOP_SDC) $(if $(TOP_PIN_PLACES),$(TOP_BUILD)/pin_places.tcl)
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/2_floorplan) flow/top/floorplan.tcl

$(TOP_BUILD)/pin_places.tcl: $(TOP_PIN_PLACES) scripts/pin_places.py
	mkdir -p $(@D)
	python3 scripts/pin_places.py --def $(TOP_PIN_PLACES) --out $@

# power grid and bumps
$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/grid.tcl flow/top/common.tcl $(TOP_BUILD)/grid.settings
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/3_grid) flow/top/grid.tcl

# what the bump lattice is centred on, in a copy rewritten only when it changes
$(TOP_BUILD)/grid.settings: FORCE
	mkdir -p $(@D)
	echo "$(TOP_BUMP_CENTRE)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# scan flops in place of the plain ones
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_grid.odb flow/top/scan_swap.tcl flow/common/scan.tcl
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/4_scan) flow/top/scan_swap.tcl

# timing-driven placement at the slow corner, the scan chains, and the report
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/top/place.tcl flow/top/chains.tcl flow/top/merge.tcl \
                            flow/top/timing.tcl $(TOP_BUILD)/place.settings
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/5_place) flow/top/place.tcl

# the merge region's width, in a copy rewritten only when it changes
$(TOP_BUILD)/place.settings: FORCE
	mkdir -p $(@D)
	echo "$(TOP_MERGE_REGION)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The layout settings follow a copy that is rewritten only when they change.
$(TOP_BUILD)/layout.settings: FORCE
	mkdir -p $(@D)
	echo "$(LAYOUT_HOOKS) $(LAYOUT_SDC_ON_WIRES) $(TOP_ECO_HOLD) $(TOP_EARLY_HOLD)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock trees, and repair behind them at both corners
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb flow/top/cts.tcl flow/top/timing.tcl $(TOP_BUILD)/layout.settings $(LAYOUT_HOOKS)
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/6_cts) flow/top/cts.tcl

# global route, with repair on its wires
$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/6_cts.odb flow/top/groute.tcl flow/top/timing.tcl $(TOP_BUILD)/layout.settings $(LAYOUT_HOOKS)
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/7_groute) flow/top/groute.tcl

# detailed route
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_groute.odb flow/top/route.tcl
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/8_route) flow/top/route.tcl

# last violations on the extracted wires
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/8_route.odb flow/top/eco.tcl $(TOP_BUILD)/layout.settings
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/9_eco) flow/top/eco.tcl

# fill, and the final database, DEF and netlist
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/9_eco.odb flow/top/finish.tcl flow/top/chains.tcl
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/final) flow/top/finish.tcl

# reports at each corner, one corner a session
TOP_CORNERS := slow typical fast
TOP_REPORT_STAGE ?= final
top-report: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/$(TOP_REPORT_STAGE).$(corner).rpt)
$(TOP_BUILD)/$(TOP_REPORT_STAGE).%.rpt: $(TOP_BUILD)/$(TOP_REPORT_STAGE).odb flow/top/report.tcl
	env $(TOP_ENV) FLOW_STAGE=$(TOP_REPORT_STAGE) FLOW_VIEW_CORNER=$* \
	    FLOW_ROUTED=$(if $(filter 8_route 9_eco final,$(TOP_REPORT_STAGE)),1,0) \
	    $(call PNR_RUN,$(TOP_BUILD)/$(TOP_REPORT_STAGE).$*) flow/top/report.tcl

# setup and hold of the score returns at the merge registers, at SS and FF
top-returns: $(foreach corner,slow fast,$(TOP_BUILD)/$(TOP_REPORT_STAGE).$(corner).returns.txt)
$(TOP_BUILD)/$(TOP_REPORT_STAGE).%.returns.txt: $(TOP_BUILD)/$(TOP_REPORT_STAGE).%.rpt flow/top/returns.tcl
	env $(TOP_ENV) FLOW_STAGE=$(TOP_REPORT_STAGE) FLOW_VIEW_CORNER=$* \
	    $(call PNR_RUN,$(TOP_BUILD)/$(TOP_REPORT_STAGE).$*.returns) flow/top/returns.tcl | grep '^returns ' > $@.tmp
	mv $@.tmp $@

# the routed top with the bank's routed layout in each copy
TOP_BANK_GDS ?= build/rpe_bank/final.gds
TOP_CELL_GDS := $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
top-gds: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb scripts/top_gds.py $(wildcard $(TOP_BANK_GDS))
	@test -f $(TOP_BANK_GDS) || { echo "top-gds: the merge waits for the bank's routed GDS, $(TOP_BANK_GDS)"; exit 1; }
	python3 scripts/top_gds.py --def $(TOP_BUILD)/final.def --top rpe_top --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF) --gds $(TOP_CELL_GDS) $(TOP_BANK_GDS) \
	    --allow-empty 'fakeregfile_.*' --out $@ > $(TOP_BUILD)/final_gds.log 2>&1 || { tail -5 $(TOP_BUILD)/final_gds.log; exit 1; }

# a small picture of the routed top, supply mesh hidden
top-picture: $(TOP_BUILD)/final.png
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/picture.tcl
	env $(TOP_ENV) FLOW_STAGE=final $(PICTURE) flow/top/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1

# the whole sign-off of the routed top
top-signoff: top-gds
	$(SIGNOFF) run signoff/rpe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# constraints, exceptions and taps of every mode on the placed top
TOP_EARLY_CONFIG ?= signoff/rpe_top.toml
top-early: $(TOP_BUILD)/5_place.odb
	$(SIGNOFF) run $(TOP_EARLY_CONFIG) -j $(TOP_THREADS) --early $(TOP_BUILD)/5_place.def \
	    -D bank_views=$(TOP_BANK_VIEWS)

# outline, strips, gaps, taps, pin sides and the spine's contents
top-check: $(TOP_BUILD)/5_place.odb
	python3 scripts/top_outline.py --def $(TOP_BUILD)/5_place.def --bank-lef $(TOP_BANK_LEF) \
	    --cell-lefs "$(CELL_LEFS)" --bumps $(TOP_BUILD)/3_bumps.csv --chains $(TOP_BUILD)/5_place.chains.csv
