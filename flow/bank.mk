# Bank partition: synthesis through placement, and its checks.
# Included by the top Makefile after tools/tools.mk.

BANK          ?= build/rpe_bank
BANK_RTL      := $(shell python3 -c 'import json; print(*json.load(open("designs/rpe_bank.json"))["files"])')
BANK_SDC      := constraints/rpe_bank.sdc
BANK_VIEWS    := $(BANK)/views/fakeregfile_128x64.lib $(BANK)/views/fakeregfile_32x46.lib
BANK_LEFS     := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_32x46.lef

# outline and placement, fixed at RTL freeze
BANK_WIDTH    ?= 90.72
BANK_HEIGHT   ?= 90.18
BANK_DENSITY  ?= 0.60
BANK_LAYERS   := M2-M6

# the register files of each table, by instance name
BANK_MACROS24 ?= ^g_sram24
BANK_MACROS16 ?= ^g_sram16

BANK_COMMON   := flow/common/views.tcl flow/common/checks.tcl flow/common/scan.tcl

# the update loop's registers, for the timing report
BANK_LOOP_PINS ?= u_level*.update_*/D

# settings that the layout scripts read
$(BANK)/%: export FLOW_COMMON = flow/common
$(BANK)/%: export FLOW_BUILD = $(BANK)
$(BANK)/%: export FLOW_NETLIST = $(BANK)/synth/synth.v
$(BANK)/%: export FLOW_TECH_LEF = $(TECH_LEF)
$(BANK)/%: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(BANK)/%: export FLOW_MACRO_LEFS = $(BANK_LEFS)
$(BANK)/%: export FLOW_LIBS_SLOW = $(LIBS_SS)
$(BANK)/%: export FLOW_LIBS_FAST = $(LIBS_FF)
$(BANK)/%: export FLOW_MACRO_LIBS = $(BANK_VIEWS)
$(BANK)/%: export FLOW_SDC = $(BANK_SDC)
$(BANK)/%: export FLOW_RC = $(KIT_RC)
$(BANK)/%: export FLOW_TRACKS = $(KIT_TRACKS)
$(BANK)/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(BANK)/%: export BANK_WIDTH := $(BANK_WIDTH)
$(BANK)/%: export BANK_HEIGHT := $(BANK_HEIGHT)
$(BANK)/%: export BANK_DENSITY := $(BANK_DENSITY)
$(BANK)/%: export BANK_MACROS24 := $(BANK_MACROS24)
$(BANK)/%: export BANK_MACROS16 := $(BANK_MACROS16)
$(BANK)/%: export BANK_LOOP_PINS := $(BANK_LOOP_PINS)
$(BANK)/%: export FLOW_LAYERS := $(BANK_LAYERS)

.PHONY: bank-sram-views bank-abstract bank-picture bank-ir bank-synth bank-floorplan bank-gpl bank-place bank-report bank-equiv bank-early \
        bank-check bank-ci bank-clean

bank-sram-views: $(BANK_VIEWS)
bank-synth: $(BANK)/synth/synth.v
bank-floorplan: $(BANK)/4_scan.odb
bank-gpl: $(BANK)/5_gpl.odb
bank-place: $(BANK)/6_place.odb $(BANK)/6_place.rpt
bank-report: $(BANK)/6_place.rpt
bank-ci: bank-gpl bank-equiv bank-early bank-check

# register-file views without the placeholder clock-pin energy
$(BANK)/views/fakeregfile_%.lib: $(KIT_LIB)/fakeregfile_%.lib flow/common/sram_view.tcl
	tclsh flow/common/sram_view.tcl $< $@

# synthesis at the slow corner
$(BANK)/synth/synth.v: $(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT) $(BANK_VIEWS)
	mkdir -p $(@D)
	$(call SYNTH_RUN,$(BANK)/synth/synth) -top rpe_bank -out $(@D) -sdc $(BANK_SDC) \
	    -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) -dont_use "$(DONT_USE)" \
	    -libs "$(LIBS_SS) $(BANK_VIEWS)" -files "$(BANK_RTL)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# layout stages, each from the one before
$(BANK)/2_floorplan.odb: $(BANK)/synth/synth.v flow/bank/floorplan.tcl $(BANK_COMMON)
	$(call PNR_RUN,$(BANK)/2_floorplan) flow/bank/floorplan.tcl
$(BANK)/3_pdn.odb: $(BANK)/2_floorplan.odb flow/bank/pdn.tcl
	$(call PNR_RUN,$(BANK)/3_pdn) flow/bank/pdn.tcl
$(BANK)/4_scan.odb: $(BANK)/3_pdn.odb flow/bank/scan_swap.tcl
	$(call PNR_RUN,$(BANK)/4_scan) flow/bank/scan_swap.tcl
$(BANK)/5_gpl.odb: $(BANK)/4_scan.odb flow/bank/global_place.tcl
	$(call PNR_RUN,$(BANK)/5_gpl) flow/bank/global_place.tcl
$(BANK)/6_place.odb: $(BANK)/5_gpl.odb flow/bank/place.tcl
	$(call PNR_RUN,$(BANK)/6_place) flow/bank/place.tcl
$(BANK)/6_place.rpt: $(BANK)/6_place.odb flow/bank/report.tcl
	FLOW_STAGE=6_place $(call PNR_RUN,$(BANK)/6_place_report) flow/bank/report.tcl > $@.tmp
	mv $@.tmp $@

# static drop on the placed grid, an estimate before the workload's power
bank-ir: $(BANK)/6_place_ir.log
$(BANK)/6_place_ir.log: $(BANK)/6_place.odb flow/bank/ir.tcl
	FLOW_STAGE=6_place FLOW_VIEW_LIBS="$(LIBS_TT)" FLOW_MACRO_POWER="fakeregfile_128x64 0.004 fakeregfile_32x46 0.0015" \
	    $(call PNR_RUN,$(BANK)/6_place_ir) flow/bank/ir.tcl > /dev/null
	grep "Net  \|Percentage" $@

# a picture of the placed bank
bank-picture: $(BANK)/6_place.png
$(BANK)/6_place.png: $(BANK)/6_place.odb flow/bank/picture.tcl
	FLOW_STAGE=6_place $(PICTURE) flow/bank/picture.tcl > $(BANK)/6_place_picture.log 2>&1

# the bank's LEF and a timing view per corner, from BANK_ABSTRACT_STAGE
# (6_place before the tree; a later stage with BANK_TREE = 1)
BANK_ABSTRACT_STAGE ?= 6_place
BANK_TREE ?= 0
bank-abstract: $(BANK)/abstract/rpe_bank.lef
$(BANK)/abstract/rpe_bank.lef: $(BANK)/$(BANK_ABSTRACT_STAGE).odb flow/bank/abstract.tcl
	FLOW_STAGE=$(BANK_ABSTRACT_STAGE) FLOW_TREE=$(BANK_TREE) FLOW_VIEW_CORNER=fast FLOW_VIEW_LIBS="$(LIBS_FF)" \
	    $(call PNR_RUN,$(BANK)/abstract_fast) flow/bank/abstract.tcl
	FLOW_STAGE=$(BANK_ABSTRACT_STAGE) FLOW_TREE=$(BANK_TREE) FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(LIBS_TT)" \
	    $(call PNR_RUN,$(BANK)/abstract_typical) flow/bank/abstract.tcl
	FLOW_STAGE=$(BANK_ABSTRACT_STAGE) FLOW_TREE=$(BANK_TREE) FLOW_VIEW_CORNER=slow FLOW_VIEW_LIBS="$(LIBS_SS)" \
	    $(call PNR_RUN,$(BANK)/abstract_slow) flow/bank/abstract.tcl

# equivalence of the placed netlist with the RTL, scan held off
BANK_EQUIV = $(realpath $(BANK))/equiv
bank-equiv: $(BANK)/5_gpl.odb $(BANK_VIEWS)
	rm -rf $(BANK)/equiv && mkdir -p $(BANK)/equiv/in
	$(call SYNTH_REF,$(LIBS_SS) $(BANK_VIEWS)) --top rpe_bank -o $(BANK)/equiv/in/ref.v \
	    --findings $(BANK)/equiv/findings.txt $(BANK_RTL)
	tclsh tools/drop_outputs.tcl $(BANK)/5_gpl.v $(BANK)/equiv/in/net.v scan_out
	cp -r $(BANK)/synth/stages $(BANK)/equiv/in/stages
	tclsh tools/equiv_job.tcl $(BANK)/equiv/job.yaml rpe_bank "$(LIBS_SS) $(realpath $(BANK_VIEWS))" clk scan_en
	cd $(BANK_EQUIV) && $(EQUIV) --config job.yaml

# sign-off's early checks on the placed design
bank-early: $(BANK)/5_gpl.odb
	$(SIGNOFF) run signoff/rpe_bank.toml --early $(BANK)/5_gpl.def

# floorplan and scan targets of the placed design
bank-check: $(BANK)/5_gpl.odb
	python3 scripts/check_bank.py $(BANK)/5_gpl.def --lef $(CELL_LEFS) $(BANK_LEFS) \
	    --limits signoff/rpe_bank.limits.toml --width $(BANK_WIDTH) --height $(BANK_HEIGHT) --layers $(BANK_LAYERS)

bank-clean:
	rm -rf $(BANK)
