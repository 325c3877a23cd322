# The bank of release 1.1 as a functional ECO on the routed 1.0 bank.
# Included from eco/eco.mk, and every rule runs from the root of the checkout.

ECO_BANK       ?= $(ECO_BUILD)/rpe_bank
ECO_BANK_FILES  = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ECO_SRC)/rpe_bank.json)
ECO_BANK_STAGE := flow/eco/common.tcl $(BANK_COMMON)

# density at which the new cells are spread among the released ones
ECO_BANK_DENSITY ?= 0.70

# global routes of the released bank, for the congestion read
ECO_BANK_GUIDES := $(BANK)/8_grt.guide

# settings that the layout scripts read, as for the released bank
$(ECO_BANK)/%: export FLOW_COMMON = flow/common
$(ECO_BANK)/%: export FLOW_BUILD = $(ECO_BANK)
$(ECO_BANK)/%: export FLOW_RELEASE = $(BANK)
$(ECO_BANK)/%: export FLOW_TECH_LEF = $(TECH_LEF)
$(ECO_BANK)/%: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(ECO_BANK)/%: export FLOW_MACRO_LEFS = $(BANK_LEFS)
$(ECO_BANK)/%: export FLOW_LIBS_SLOW = $(LIBS_SS)
$(ECO_BANK)/%: export FLOW_LIBS_FAST = $(LIBS_FF)
$(ECO_BANK)/%: export FLOW_MACRO_LIBS = $(BANK_VIEWS)
$(ECO_BANK)/%: export FLOW_SDC = $(BANK_SDC)
$(ECO_BANK)/%: export FLOW_RC = $(KIT_RC)
$(ECO_BANK)/%: export FLOW_RCX = $(KIT)/rcx_patterns.rules
$(ECO_BANK)/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(ECO_BANK)/%: export FLOW_LAYERS := $(BANK_LAYERS)
$(ECO_BANK)/%: export FLOW_CLOCK_LAYERS := $(BANK_CLOCK_LAYERS)
$(ECO_BANK)/%: export BANK_LOOP_PINS := $(BANK_LOOP_PINS)
$(ECO_BANK)/%: export ECO_DENSITY := $(ECO_BANK_DENSITY)

.PHONY: eco-bank eco-bank-inputs eco-bank-synth eco-bank-changes eco-bank-patch eco-bank-place eco-bank-scan eco-bank-repair \
        eco-bank-route eco-bank-final eco-bank-views eco-bank-congestion eco-bank-equiv eco-bank-clean

eco-bank-synth: $(ECO_BANK)/synth/synth.v

# Synthesis of the patched RTL follows the contents of its inputs, as the
# bank's own does.
$(ECO_BANK)/synth/inputs.sha256: eco-bank-inputs $(ECO_SRC)/inputs.sha256
	mkdir -p $(@D)
	sha256sum $(ECO_BANK_FILES) $(BANK_SDC) $(SYNTH_SCRIPT) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis at the slow corner, with the bank's script and arguments
$(ECO_BANK)/synth/synth.v: $(ECO_BANK)/synth/inputs.sha256 $(BANK_VIEWS)
	mkdir -p $(@D)
	$(call SYNTH_RUN,$(ECO_BANK)/synth/synth) -top rpe_bank -out $(@D) -sdc $(BANK_SDC) \
	    -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) -dont_use "$(DONT_USE)" \
	    -libs "$(LIBS_SS) $(BANK_VIEWS)" -files "$(ECO_BANK_FILES)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# The two syntheses are compared register by register to find what
# changed. Registers that only one of them holds are cut out of both
# copies, so that the rest keep their partners. The comparison ends with an
# error where the netlists differ, so its report is judged by the points
# step, which fails on any other end. The cones of the changed pins then
# make the patch.
ECO_COMPARE_THREADS ?= $(THREADS)
$(ECO_BANK)/changes/patch.txt: $(ECO_BANK)/synth/synth.v $(BANK)/synth/synth.v $(BANK_VIEWS) \
        scripts/eco_changes.py scripts/eco_cones.py tools/eco_diff.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 scripts/eco_changes.py cut --released $(BANK)/synth/synth.v --patched $(ECO_BANK)/synth/synth.v \
	    --top rpe_bank --released-out $(@D)/in/released.v --patched-out $(@D)/in/patched.v --registers $(@D)/registers.txt
	python3 tools/eco_diff.py job --out $(@D)/job.yaml --golden $(@D)/in/released.v --candidate $(@D)/in/patched.v \
	    --top rpe_bank --libs "$(LIBS_SS) $(BANK_VIEWS)" --clock clk --threads $(ECO_COMPARE_THREADS)
	cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > compare.log 2>&1 || true
	python3 tools/eco_diff.py points --report $(@D)/report.json --out $(@D)/points.txt
	python3 scripts/eco_changes.py roots --patched $(ECO_BANK)/synth/synth.v --top rpe_bank \
	    --registers $(@D)/registers.txt --points $(@D)/points.txt --out $(@D)/roots.txt
	python3 scripts/eco_cones.py --patched $(ECO_BANK)/synth/synth.v --top rpe_bank --roots $(@D)/roots.txt \
	    --lef $(CELL_LEFS) $(BANK_LEFS) --out $@.tmp
	mv $@.tmp $@

# The density is a make variable, so placement follows a copy of it that
# is rewritten only when it changes.
$(ECO_BANK)/place.settings: eco-bank-inputs
	mkdir -p $(@D)
	echo "$(ECO_BANK_DENSITY)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout stages, each from the one before, the first from the released bank
$(ECO_BANK)/1_patch.odb: $(BANK)/final.odb $(ECO_BANK)/changes/patch.txt flow/eco/patch.tcl $(ECO_BANK_STAGE)
	$(call PNR_RUN,$(ECO_BANK)/1_patch) flow/eco/patch.tcl
$(ECO_BANK)/2_place.odb: $(ECO_BANK)/1_patch.odb $(ECO_BANK)/place.settings flow/eco/place.tcl
	$(call PNR_RUN,$(ECO_BANK)/2_place) flow/eco/place.tcl
$(ECO_BANK)/3_scan.odb: $(ECO_BANK)/2_place.odb flow/eco/scan.tcl
	$(call PNR_RUN,$(ECO_BANK)/3_scan) flow/eco/scan.tcl
$(ECO_BANK)/4_route.odb: $(ECO_BANK)/3_scan.odb flow/eco/route.tcl
	$(call PNR_RUN,$(ECO_BANK)/4_route) flow/eco/route.tcl
$(ECO_BANK)/5_repair.odb: $(ECO_BANK)/4_route.odb $(ECO_BANK)/4_route.spef flow/eco/repair.tcl
	$(call PNR_RUN,$(ECO_BANK)/5_repair) flow/eco/repair.tcl
$(ECO_BANK)/final.odb: $(ECO_BANK)/5_repair.odb flow/eco/final.tcl
	$(call PNR_RUN,$(ECO_BANK)/final) flow/eco/final.tcl

# parasitics of a routed stage, by the released flow's script
$(ECO_BANK)/%.spef: $(ECO_BANK)/%.odb flow/bank/extract.tcl
	FLOW_STAGE=$* $(call PNR_RUN,$(ECO_BANK)/$*_extract) flow/bank/extract.tcl

# the layout with the kit's cells, exactly as for the released bank
$(ECO_BANK)/final.gds: $(ECO_BANK)/final.odb flow/common/stream.py
	$(STREAM) $(ECO_BANK)/final.def $@.tmp --tech $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(BANK_LEFS) \
	    --cells $(KIT_GDS) --empty fakeregfile > $(ECO_BANK)/final_stream.log 2>&1 || { cat $(ECO_BANK)/final_stream.log; exit 1; }
	mv $@.tmp $@

# report, picture, pins and chains of the ECO's final bank
$(ECO_BANK)/final.rpt: $(ECO_BANK)/final.odb flow/bank/report.tcl
	FLOW_STAGE=final FLOW_TREE=1 FLOW_WIRES=routed $(call PNR_RUN,$(ECO_BANK)/final_report) flow/bank/report.tcl > $@.tmp
	mv $@.tmp $@
$(ECO_BANK)/final.png: $(ECO_BANK)/final.odb flow/bank/picture.tcl
	FLOW_STAGE=final FLOW_HIDDEN_LAYERS="M6" $(PICTURE) flow/bank/picture.tcl > $(ECO_BANK)/final_picture.log 2>&1
$(ECO_BANK)/rpe_bank.chains.csv: $(ECO_BANK)/rpe_bank.pins.csv
$(ECO_BANK)/rpe_bank.pins.csv: $(ECO_BANK)/final.odb flow/common/layout_views.tcl
	FLOW_ODB=$< FLOW_LEF_OUT= FLOW_PINS_OUT=$@ FLOW_CHAINS_OUT=$(ECO_BANK)/rpe_bank.chains.csv \
	    $(call PNR_RUN,$(ECO_BANK)/layout_views) flow/common/layout_views.tcl > /dev/null

# Demand against free tracks in the strips beside the register files'
# pins, where the new write-data and compare wires meet the M5 and M6
# straps, on the released global routes and on the ECO's.
$(ECO_BANK)/congestion.txt: $(ECO_BANK)/4_route.odb $(BANK)/8_grt.odb scripts/eco_congestion.py
	python3 scripts/eco_congestion.py --tech $(TECH_LEF) --lef $(BANK_LEFS) --def $(ECO_BANK)/4_route.def \
	    --guides released=$(ECO_BANK_GUIDES) eco=$(ECO_BANK)/4_route.guide > $@.tmp
	mv $@.tmp $@

# LEF and a timing view per corner, each corner in a session of its own
$(ECO_BANK)/abstract/rpe_bank.lef: $(ECO_BANK)/final.odb $(ECO_BANK)/final.spef flow/bank/abstract.tcl $(BANK_SDC)
	FLOW_STAGE=final FLOW_VIEW_CORNER=fast FLOW_VIEW_LIBS="$(LIBS_FF)" \
	    $(call PNR_RUN,$(ECO_BANK)/abstract_fast) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(LIBS_TT)" \
	    $(call PNR_RUN,$(ECO_BANK)/abstract_typical) flow/bank/abstract.tcl
	FLOW_STAGE=final FLOW_VIEW_CORNER=slow FLOW_VIEW_LIBS="$(LIBS_SS)" \
	    $(call PNR_RUN,$(ECO_BANK)/abstract_slow) flow/bank/abstract.tcl

eco-bank-changes: $(ECO_BANK)/changes/patch.txt
eco-bank-patch: $(ECO_BANK)/1_patch.odb
eco-bank-place: $(ECO_BANK)/2_place.odb
eco-bank-scan: $(ECO_BANK)/3_scan.odb
eco-bank-route: $(ECO_BANK)/4_route.odb
eco-bank-repair: $(ECO_BANK)/5_repair.odb
eco-bank-final: $(ECO_BANK)/final.odb $(ECO_BANK)/final.spef $(ECO_BANK)/final.gds $(ECO_BANK)/final.rpt
eco-bank-views: $(ECO_BANK)/abstract/rpe_bank.lef $(ECO_BANK)/rpe_bank.chains.csv
eco-bank-congestion: $(ECO_BANK)/congestion.txt
eco-bank: eco-bank-final eco-bank-views eco-bank-congestion $(ECO_BANK)/final.png

eco-bank-clean:
	rm -rf $(ECO_BANK)

# Equivalence of the ECO's final netlist with the patched synthesis, with
# scan held off and the scan outputs taken off both copies. The checker
# matches the registers itself, as in the bank's own check, because a
# comparison by name fails its rule on control readers at every scan input
# that reads the flop before it, on the released layout as well.
eco-bank-equiv: $(ECO_BANK)/final.odb $(ECO_BANK)/synth/synth.v $(BANK_VIEWS)
	rm -rf $(ECO_BANK)/equiv && mkdir -p $(ECO_BANK)/equiv/in
	tclsh tools/drop_outputs.tcl $(ECO_BANK)/synth/synth.v $(ECO_BANK)/equiv/in/synth.v scan_out
	tclsh tools/drop_outputs.tcl $(ECO_BANK)/final.v $(ECO_BANK)/equiv/in/final.v scan_out
	python3 tools/eco_diff.py job --out $(ECO_BANK)/equiv/job.yaml --golden $(ECO_BANK)/equiv/in/synth.v \
	    --candidate $(ECO_BANK)/equiv/in/final.v --top rpe_bank --libs "$(LIBS_SS) $(BANK_VIEWS)" --clock clk \
	    --hold scan_en=0 --mode replace --threads $(ECO_COMPARE_THREADS)
	cd $$(realpath $(ECO_BANK)/equiv) && $(EQUIV) --config job.yaml
