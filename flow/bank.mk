# Bank partition: synthesis to the routed layout and its views, and the checks.
# Included by the top Makefile after tools/tools.mk.

BANK          ?= build/rpe_bank
BANK_RTL      := $(shell python3 -c 'import json; print(*json.load(open("designs/rpe_bank.json"))["files"])')
BANK_SDC      := constraints/rpe_bank.sdc
BANK_VIEWS    := $(BANK)/views/fakeregfile_128x64.lib $(BANK)/views/fakeregfile_32x46.lib
BANK_LEFS     := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_32x46.lef
# the netlist that the layout starts from: the bank's own synthesis, or
# another build's where a release starts from that
BANK_NETLIST  ?= $(BANK)/synth/synth.v

# outline and placement, fixed at RTL freeze
BANK_WIDTH    ?= 95.58
BANK_HEIGHT   ?= 95.58
BANK_DENSITY  ?= 0.60
BANK_LAYERS   := M2-M6

# clock trunks on the upper layers of the bank; leaves as signals
BANK_CLOCK_LAYERS := M4-M6

# Ways of the /24 and /16 tables, which set the row of register files that
# the floorplan check expects, and the cells that the stages after global
# placement are expected to add, counted as hold buffers by that check.
BANK_WAYS ?= 2
BANK_HOLD_RESERVE ?= 2690

# the register files of each table, by instance name
BANK_MACROS24 ?= ^g_sram24
BANK_MACROS16 ?= ^g_sram16

BANK_COMMON   := flow/common/views.tcl flow/common/checks.tcl flow/common/scan.tcl

# the update loop's registers, for the timing report
BANK_LOOP_PINS ?= u_level*.update_*/D

# Layout settings that release 1.5 changes (flow/recovery.mk): how many
# levels of the tree above the leaves the register files hang, the hook
# file under tools/ for the router's own settings, and constraints read
# again on estimated wires, and, for the three-way derivative, tree
# buffers sized up where their slew passes the tree's aim. Empty or 0,
# the stages run as before.
BANK_FILE_CLOCK_LEVELS ?= 0
BANK_CLOCK_SLEW_SIZING ?= 0
LAYOUT_HOOKS ?=
LAYOUT_SDC_ON_WIRES ?=

# settings that the layout scripts read
$(BANK)/%: export FLOW_COMMON = flow/common
$(BANK)/%: export FLOW_BUILD = $(BANK)
$(BANK)/%: export FLOW_NETLIST = $(BANK_NETLIST)
$(BANK)/%: export FLOW_TECH_LEF = $(TECH_LEF)
$(BANK)/%: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(BANK)/%: export FLOW_MACRO_LEFS = $(BANK_LEFS)
$(BANK)/%: export FLOW_LIBS_SLOW = $(LIBS_SS)
$(BANK)/%: export FLOW_LIBS_FAST = $(LIBS_FF)
$(BANK)/%: export FLOW_MACRO_LIBS = $(BANK_VIEWS)
$(BANK)/%: export FLOW_SDC = $(BANK_SDC)
$(BANK)/%: export FLOW_RC = $(KIT_RC)
$(BANK)/%: export FLOW_RCX = $(KIT)/rcx_patterns.rules
$(BANK)/%: export FLOW_TRACKS = $(KIT_TRACKS)
$(BANK)/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(BANK)/%: export BANK_WIDTH := $(BANK_WIDTH)
$(BANK)/%: export BANK_HEIGHT := $(BANK_HEIGHT)
$(BANK)/%: export BANK_DENSITY := $(BANK_DENSITY)
$(BANK)/%: export BANK_MACROS24 := $(BANK_MACROS24)
$(BANK)/%: export BANK_MACROS16 := $(BANK_MACROS16)
$(BANK)/%: export BANK_LOOP_PINS := $(BANK_LOOP_PINS)
$(BANK)/%: export FLOW_LAYERS := $(BANK_LAYERS)
$(BANK)/%: export FLOW_CLOCK_LAYERS := $(BANK_CLOCK_LAYERS)
$(BANK)/%: export FLOW_FILE_CLOCK_LEVELS := $(BANK_FILE_CLOCK_LEVELS)
$(BANK)/%: export FLOW_CLOCK_SLEW_SIZING := $(BANK_CLOCK_SLEW_SIZING)
$(BANK)/%: export FLOW_HOOKS := $(LAYOUT_HOOKS)
$(BANK)/%: export FLOW_SDC_ON_WIRES := $(LAYOUT_SDC_ON_WIRES)

.PHONY: bank bank-reports bank-views bank-signoff bank-inputs bank-sram-views bank-cts bank-grt bank-route bank-eco bank-final bank-abstract bank-picture bank-ir bank-synth bank-floorplan bank-gpl bank-place bank-report bank-equiv bank-early \
        bank-check bank-ci bank-clean

bank-sram-views: $(BANK_VIEWS)
bank-synth: $(BANK)/synth/synth.v
bank-floorplan: $(BANK)/4_scan.odb
bank-gpl: $(BANK)/5_gpl.odb
bank-place: $(BANK)/6_place.odb $(BANK)/6_place.rpt
bank-cts: $(BANK)/7_cts.odb $(BANK)/7_cts.rpt
bank-grt: $(BANK)/8_grt.odb $(BANK)/8_grt.rpt
bank-route: $(BANK)/9_route.odb $(BANK)/9_route.rpt
bank-eco: $(BANK)/10_eco.odb
bank-final: $(BANK)/final.odb $(BANK)/final.rpt $(BANK)/final.gds
bank-views: bank-abstract bank-ir
bank-reports: $(BANK)/6_place.rpt $(BANK)/7_cts.rpt $(BANK)/8_grt.rpt $(BANK)/9_route.rpt $(BANK)/final.rpt
bank: bank-final bank-views bank-picture bank-reports
bank-report: $(BANK)/6_place.rpt
bank-ci: bank-gpl bank-equiv bank-early bank-check

# register-file views without the placeholder clock-pin energy
$(BANK)/views/fakeregfile_%.lib: $(KIT_LIB)/fakeregfile_%.lib flow/common/sram_view.tcl
	tclsh flow/common/sram_view.tcl $< $@

# Synthesis follows the contents of the RTL, the constraints and its
# script, and of a speed grade's settings where one is built, not their
# dates: a file that is saved again unchanged rebuilds nothing.
$(BANK)/synth/inputs.sha256: bank-inputs
	mkdir -p $(@D)
	sha256sum $(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT) $(BANK_SYNTH_SETTINGS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis at the slow corner
$(BANK)/synth/synth.v: $(BANK)/synth/inputs.sha256 $(BANK_VIEWS)
	mkdir -p $(@D)
	$(call SYNTH_RUN,$(BANK)/synth/synth) -top rpe_bank -out $(@D) -sdc $(BANK_SDC) \
	    -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) -dont_use "$(DONT_USE)" \
	    -libs "$(LIBS_SS) $(BANK_VIEWS)" -files "$(BANK_RTL)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# The outline and the layers are make variables, so the floorplan follows
# a copy of them that is rewritten only when they change.
$(BANK)/floorplan.settings: bank-inputs
	mkdir -p $(@D)
	echo "$(BANK_WIDTH) $(BANK_HEIGHT) $(BANK_DENSITY) $(BANK_LAYERS) $(BANK_MACROS24) $(BANK_MACROS16)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The layout settings likewise, for the stages from placement on.
$(BANK)/layout.settings: bank-inputs
	mkdir -p $(@D)
	echo "$(BANK_FILE_CLOCK_LEVELS) $(LAYOUT_HOOKS) $(LAYOUT_SDC_ON_WIRES)$(if $(filter-out 0,$(BANK_CLOCK_SLEW_SIZING)), $(BANK_CLOCK_SLEW_SIZING))" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout stages, each from the one before
$(BANK)/2_floorplan.odb: $(BANK_NETLIST) $(BANK_VIEWS) $(BANK)/floorplan.settings flow/bank/floorplan.tcl $(BANK_COMMON)
	$(call PNR_RUN,$(BANK)/2_floorplan) flow/bank/floorplan.tcl
$(BANK)/3_pdn.odb: $(BANK)/2_floorplan.odb flow/bank/pdn.tcl
	$(call PNR_RUN,$(BANK)/3_pdn) flow/bank/pdn.tcl
$(BANK)/4_scan.odb: $(BANK)/3_pdn.odb flow/bank/scan_swap.tcl
	$(call PNR_RUN,$(BANK)/4_scan) flow/bank/scan_swap.tcl
$(BANK)/5_gpl.odb: $(BANK)/4_scan.odb flow/bank/global_place.tcl
	$(call PNR_RUN,$(BANK)/5_gpl) flow/bank/global_place.tcl
$(BANK)/6_place.odb: $(BANK)/5_gpl.odb flow/bank/place.tcl $(BANK)/layout.settings $(LAYOUT_HOOKS)
	$(call PNR_RUN,$(BANK)/6_place) flow/bank/place.tcl
$(BANK)/7_cts.odb: $(BANK)/6_place.odb flow/bank/cts.tcl $(BANK)/layout.settings $(LAYOUT_HOOKS)
	$(call PNR_RUN,$(BANK)/7_cts) flow/bank/cts.tcl
$(BANK)/8_grt.odb: $(BANK)/7_cts.odb flow/bank/global_route.tcl $(BANK)/layout.settings $(LAYOUT_HOOKS)
	$(call PNR_RUN,$(BANK)/8_grt) flow/bank/global_route.tcl
$(BANK)/9_route.odb: $(BANK)/8_grt.odb flow/bank/route.tcl
	$(call PNR_RUN,$(BANK)/9_route) flow/bank/route.tcl
$(BANK)/10_eco.odb: $(BANK)/9_route.odb $(BANK)/9_route.spef flow/bank/eco.tcl
	$(call PNR_RUN,$(BANK)/10_eco) flow/bank/eco.tcl
$(BANK)/final.odb: $(BANK)/10_eco.odb flow/bank/final.tcl
	$(call PNR_RUN,$(BANK)/final) flow/bank/final.tcl

# parasitics of a routed stage, in a session that writes no database
$(BANK)/%.spef: $(BANK)/%.odb flow/bank/extract.tcl
	FLOW_STAGE=$* $(call PNR_RUN,$(BANK)/$*_extract) flow/bank/extract.tcl

# the layout with the kit's cells, and the pins on the drawn metal too
$(BANK)/final.gds: $(BANK)/final.odb flow/common/stream.py
	$(STREAM) $(BANK)/final.def $@.tmp --tech $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(BANK_LEFS) \
	    --cells $(KIT_GDS) --empty fakeregfile > $(BANK)/final_stream.log 2>&1 || { cat $(BANK)/final_stream.log; exit 1; }
	mv $@.tmp $@

# a report of each stage: cells, area, slack at both corners, the clock
# arrival at the port registers, and the worst paths
REPORT_TREE := 1
$(BANK)/6_place.rpt: private REPORT_WIRES = placement
$(BANK)/6_place.rpt: private REPORT_TREE = 0
$(BANK)/7_cts.rpt: private REPORT_WIRES = placement
$(BANK)/8_grt.rpt: private REPORT_WIRES = global
$(BANK)/9_route.rpt: private REPORT_WIRES = routed
$(BANK)/final.rpt: private REPORT_WIRES = routed
$(BANK)/%.rpt: $(BANK)/%.odb flow/bank/report.tcl
	FLOW_STAGE=$* FLOW_TREE=$(REPORT_TREE) FLOW_WIRES=$(REPORT_WIRES) \
	    $(call PNR_RUN,$(BANK)/$*_report) flow/bank/report.tcl > $@.tmp
	mv $@.tmp $@

# the way choice's loop and rival paths of a design with ways, placed and routed
$(BANK)/6_place.loop.txt: private REPORT_WIRES = placement
$(BANK)/6_place.loop.txt: private REPORT_TREE = 0
$(BANK)/final.loop.txt: private REPORT_WIRES = routed
$(BANK)/final.loop.txt: private REPORT_TREE = 1
$(BANK)/%.loop.txt: $(BANK)/%.odb scripts/loop_paths.tcl
	FLOW_STAGE=$* FLOW_TREE=$(REPORT_TREE) FLOW_WIRES=$(REPORT_WIRES) \
	    $(call PNR_RUN,$(BANK)/$*_loop) scripts/loop_paths.tcl > $@.tmp
	grep "slack" $@.tmp > $@ && rm $@.tmp

# static drop on the grid at a uniform activity, an estimate: on the
# placed bank and the routed one
BANK_MACRO_POWER := fakeregfile_128x64 0.004 fakeregfile_32x46 0.0015
bank-ir: $(BANK)/6_place_ir.log $(BANK)/final_ir.log
$(BANK)/6_place_ir.log: private IR_WIRES = placement
$(BANK)/final_ir.log: private IR_WIRES = routed
$(BANK)/final_ir.log: $(BANK)/final.spef
$(BANK)/%_ir.log: $(BANK)/%.odb flow/bank/ir.tcl
	FLOW_STAGE=$* FLOW_WIRES=$(IR_WIRES) FLOW_VIEW_LIBS="$(LIBS_TT)" FLOW_MACRO_POWER="$(BANK_MACRO_POWER)" \
	    $(call PNR_RUN,$(BANK)/$*_ir) flow/bank/ir.tcl > /dev/null
	grep "Net  \|Percentage" $@

# pictures of the placed and the routed bank
bank-picture: $(BANK)/6_place.png $(BANK)/final.png
$(BANK)/6_place.png: private PICTURE_LAYERS = M1 M2 M3 M4 M5 M6
$(BANK)/final.png: private PICTURE_LAYERS = M6
$(BANK)/%.png: $(BANK)/%.odb flow/bank/picture.tcl
	FLOW_STAGE=$* FLOW_HIDDEN_LAYERS="$(PICTURE_LAYERS)" $(PICTURE) flow/bank/picture.tcl > $(BANK)/$*_picture.log 2>&1

# the bank's LEF and a timing view per corner, from the routed bank and
# its extracted parasitics, each corner in a session of its own
bank-abstract: $(BANK)/abstract/rpe_bank.lef
$(BANK)/abstract/rpe_bank.lef: $(BANK)/final.odb $(BANK)/final.spef flow/bank/abstract.tcl $(BANK_SDC)
	FLOW_STAGE=final FLOW_VIEW_CORNER=fast FLOW_VIEW_LIBS="$(LIBS_FF)" \
	    $(call PNR_RUN,$(BANK)/abstract_fast) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(LIBS_TT)" \
	    $(call PNR_RUN,$(BANK)/abstract_typical) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=slow FLOW_VIEW_LIBS="$(LIBS_SS)" \
	    $(call PNR_RUN,$(BANK)/abstract_slow) flow/bank/abstract.tcl

# equivalence of the placed netlist with the RTL, scan held off
BANK_EQUIV = $(realpath $(BANK))/equiv
bank-equiv: $(BANK)/5_gpl.odb $(BANK_VIEWS)
	rm -rf $(BANK)/equiv && mkdir -p $(BANK)/equiv/in
	$(call SYNTH_REF,$(LIBS_SS) $(BANK_VIEWS)) --top rpe_bank -o $(BANK)/equiv/in/ref.v \
	    --findings $(BANK)/equiv/findings.txt $(BANK_RTL)
	tclsh tools/drop_outputs.tcl $(BANK)/5_gpl.v $(BANK)/equiv/in/net.v scan_out
	cp -r $(dir $(BANK_NETLIST))stages $(BANK)/equiv/in/stages
	tclsh tools/equiv_job.tcl $(BANK)/equiv/job.yaml rpe_bank "$(LIBS_SS) $(realpath $(BANK_VIEWS))" clk scan_en
	cd $(BANK_EQUIV) && $(EQUIV) --config job.yaml

# the whole sign-off of the routed bank
bank-signoff: bank
	$(SIGNOFF) run signoff/rpe_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# sign-off's early checks on the placed design
BANK_EARLY_CONFIG ?= signoff/rpe_bank.toml
bank-early: $(BANK)/5_gpl.odb
	$(SIGNOFF) run $(BANK_EARLY_CONFIG) --early $(BANK)/5_gpl.def

# floorplan and scan targets of the placed design
BANK_LIMITS ?= signoff/rpe_bank.limits.toml
bank-check: $(BANK)/5_gpl.odb
	python3 scripts/check_bank.py $(BANK)/5_gpl.def --lef $(CELL_LEFS) $(BANK_LEFS) \
	    --limits $(BANK_LIMITS) --width $(BANK_WIDTH) --height $(BANK_HEIGHT) --layers $(BANK_LAYERS) \
	    --ways $(BANK_WAYS) --hold-buffers $(BANK_HOLD_RESERVE)

bank-clean:
	rm -rf $(BANK)
