# Included by the Makefile after flow/bank.mk, flow/top.mk, flow/spare.mk
# and flow/rev2.mk; every rule runs from the root of the checkout.

HANDOFF         ?= build/handoff
HANDOFF_MODES   := func bist shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_LIBS_slow    = $(LIBS_SS)
HANDOFF_LIBS_typical = $(LIBS_TT)
HANDOFF_LIBS_fast    = $(LIBS_FF)

# Sources of the views, release 1.0 unless the release targets below set
# them. The bank's views are read from their own variable, because the
# top's layout rules depend on TOP_BANK_VIEWS and a newer bank would send
# them back to floorplanning. The top's parasitics at each corner sit
# beside its layout unless a release extracts them elsewhere.
HANDOFF_BANK_BUILD ?= $(BANK)
HANDOFF_BANK_VIEWS ?= $(HANDOFF_BANK_BUILD)/abstract
HANDOFF_TOP_BUILD  ?= $(TOP_BUILD)
HANDOFF_TOP_GDS    ?= $(HANDOFF_TOP_BUILD)/final.gds
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_BUILD)
TOP_ABSTRACT       ?= $(TOP_BUILD)/abstract

# what each level hands on, in $(HANDOFF)/LEVEL/
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .lef .v .pins.csv .chains.csv \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib .$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
# the mask layers that a metal-only release changed against the one before
HANDOFF_MASKS ?= 0
handoff_masks = $(if $(filter 1,$(HANDOFF_MASKS)),$(HANDOFF)/$(1)/$(1).masks.txt)

# spare and tie cells of each level, from release 1.2 on
HANDOFF_SPARES ?= 0
handoff_spares = $(if $(filter 1,$(HANDOFF_SPARES)),$(HANDOFF)/$(1)/$(1).spares.csv)
HANDOFF_TOP  := $(call handoff_views,rpe_top) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rpe_top/rpe_top_shift_$(corner).lib) \
                $(call handoff_spares,rpe_top) $(call handoff_masks,rpe_top)
HANDOFF_BANK := $(call handoff_views,rpe_bank) $(call handoff_spares,rpe_bank) $(call handoff_masks,rpe_bank)

.PHONY: handoff handoff-1.5 handoff-1.4 handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0 handoff-release handoff-views \
        handoff-check handoff-arcs handoff-clean

# release 2.1, the derivative with the TAP mended (flow/tap.mk); make
# 3way-handoff gives release 2.0 (flow/handoff_3way.mk)
handoff: handoff-2.1

# release 1.5, the grade's area and power recovery (flow/recovery.mk), in
# a folder that holds nothing else
HANDOFF_1.5 ?= build/handoff-1.5
handoff-1.5: grade-settings
	rm -rf $(HANDOFF_1.5)
	$(REC_MAKE) handoff-release HANDOFF=$(HANDOFF_1.5) HANDOFF_BANK_BUILD=$(REC_SPARE)/rpe_bank \
	    HANDOFF_TOP_BUILD=$(REC_SPARE)/rpe_top TOP_ABSTRACT=$(REC_SPARE)/rpe_top/abstract HANDOFF_SPARES=1

# release 1.4, the 1.25 GHz grade (flow/grade.mk), in build/handoff-1.4
handoff-1.4: grade-handoff

# release 1.3, both levels with the spares that revision 2 used and the
# mask layers that it changed
HANDOFF_1.3 ?= build/handoff-1.3
HANDOFF_REV2_ABSTRACT ?= $(REV2_TOP)/abstract
handoff-1.3:
	$(MAKE) --no-print-directory handoff-release HANDOFF=$(HANDOFF_1.3) HANDOFF_BANK_BUILD=$(REV2_BANK) \
	    HANDOFF_TOP_BUILD=$(REV2_TOP) TOP_ABSTRACT=$(HANDOFF_REV2_ABSTRACT) HANDOFF_SPARES=1 HANDOFF_MASKS=1

# release 1.2, both levels with their spare cells
HANDOFF_1.2 ?= build/handoff-1.2
HANDOFF_SPARE_ABSTRACT ?= $(SPARE_TOP)/abstract
handoff-1.2:
	$(MAKE) --no-print-directory handoff-release HANDOFF=$(HANDOFF_1.2) HANDOFF_BANK_BUILD=$(SPARE_BANK) \
	    HANDOFF_TOP_BUILD=$(SPARE_TOP) TOP_ABSTRACT=$(HANDOFF_SPARE_ABSTRACT) HANDOFF_SPARES=1

# release 1.1, the ECO bank in the top of 1.0
HANDOFF_1.1 ?= build/handoff-1.1
HANDOFF_ECO_ABSTRACT ?= $(ECO_TOP)/abstract
handoff-1.1:
	$(MAKE) --no-print-directory handoff-release HANDOFF=$(HANDOFF_1.1) HANDOFF_BANK_BUILD=$(ECO_BANK) \
	    HANDOFF_TOP_GDS=$(ECO_TOP)/final.gds TOP_ABSTRACT=$(HANDOFF_ECO_ABSTRACT)

# release 1.0 from the flows' own outputs
HANDOFF_1.0 ?= build/handoff-1.0
handoff-1.0:
	$(MAKE) --no-print-directory handoff-release HANDOFF=$(HANDOFF_1.0)

handoff-release: handoff-views
	$(MAKE) --no-print-directory handoff-check handoff-arcs

handoff-views: $(HANDOFF_TOP) $(HANDOFF_BANK)

# The top's parasitics are written by its report at each corner, so they
# follow the final database.
$(TOP_BUILD)/final.%.spef: $(TOP_BUILD)/final.%.rpt ;

# the same report on the 1.2 top, each bank copy on the 1.2 views
.PRECIOUS: $(SPARE_TOP)/final.%.rpt
$(SPARE_TOP)/final.%.spef: $(SPARE_TOP)/final.%.rpt ;
$(SPARE_TOP)/final.%.rpt: $(SPARE_TOP)/final.odb $(SPARE_BANK)/abstract/rpe_bank.lef flow/top/report.tcl
	env $(TOP_ENV) FLOW_BUILD=$(SPARE_TOP) TOP_BANK_LEF=$(SPARE_BANK)/abstract/rpe_bank.lef \
	    TOP_BANK_LIB_SLOW=$(SPARE_BANK)/abstract/rpe_bank_slow.lib TOP_BANK_LIB_FAST=$(SPARE_BANK)/abstract/rpe_bank_fast.lib \
	    TOP_BANK_LIB_TYPICAL=$(SPARE_BANK)/abstract/rpe_bank_typical.lib \
	    FLOW_STAGE=final FLOW_VIEW_CORNER=$* FLOW_ROUTED=1 $(call PNR_RUN,$(SPARE_TOP)/final.$*) flow/top/report.tcl

# the same on the 1.3 top, each bank copy on the 1.3 views
.PRECIOUS: $(REV2_TOP)/final.%.rpt
$(REV2_TOP)/final.%.spef: $(REV2_TOP)/final.%.rpt ;
$(REV2_TOP)/final.%.rpt: $(REV2_TOP)/final.odb $(REV2_BANK)/abstract/rpe_bank.lef flow/top/report.tcl
	env $(TOP_ENV) FLOW_BUILD=$(REV2_TOP) TOP_BANK_LEF=$(REV2_BANK)/abstract/rpe_bank.lef \
	    TOP_BANK_LIB_SLOW=$(REV2_BANK)/abstract/rpe_bank_slow.lib TOP_BANK_LIB_FAST=$(REV2_BANK)/abstract/rpe_bank_fast.lib \
	    TOP_BANK_LIB_TYPICAL=$(REV2_BANK)/abstract/rpe_bank_typical.lib \
	    FLOW_STAGE=final FLOW_VIEW_CORNER=$* FLOW_ROUTED=1 $(call PNR_RUN,$(REV2_TOP)/final.$*) flow/top/report.tcl

# Layout, netlist and parasitics as the flows wrote them. The extraction
# rules have one corner, so the bank's one file serves all three.
define copy_view
$(1): $(2) $(3)
	mkdir -p $$(@D)
	cp $(2) $$@
endef
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.gds,$(HANDOFF_TOP_GDS)))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.def,$(HANDOFF_TOP_BUILD)/final.def,$(HANDOFF_TOP_BUILD)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.v,$(HANDOFF_TOP_BUILD)/final.v,$(HANDOFF_TOP_BUILD)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.lef,$(TOP_ABSTRACT)/rpe_top.lef))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.gds,$(HANDOFF_BANK_BUILD)/final.gds))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.def,$(HANDOFF_BANK_BUILD)/final.def,$(HANDOFF_BANK_BUILD)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.v,$(HANDOFF_BANK_BUILD)/final.v,$(HANDOFF_BANK_BUILD)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.lef,$(HANDOFF_BANK_VIEWS)/rpe_bank.lef))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.$(corner).spef,$(HANDOFF_TOP_PARASITICS)/final.$(corner).spef)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top_$(corner).lib,$(TOP_ABSTRACT)/func/rpe_top_$(corner).lib)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top_shift_$(corner).lib,$(TOP_ABSTRACT)/shift/rpe_top_shift_$(corner).lib)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.$(corner).spef,$(HANDOFF_BANK_BUILD)/final.spef)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank_$(corner).lib,$(HANDOFF_BANK_VIEWS)/rpe_bank_$(corner).lib,$(HANDOFF_BANK_VIEWS)/rpe_bank.lef)))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.spares.csv,$(HANDOFF_TOP_BUILD)/spares.csv))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.spares.csv,$(HANDOFF_BANK_BUILD)/spares.csv))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.masks.txt,$(REV2_MASKS)/rpe_top.txt))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.masks.txt,$(REV2_MASKS)/rpe_bank.txt))

# pins and scan chains of each level, from its final database; the top's
# LEF abstract from the same session
$(HANDOFF)/rpe_top/rpe_top.pins.csv $(HANDOFF)/rpe_top/rpe_top.chains.csv: $(TOP_ABSTRACT)/rpe_top.lef
$(TOP_ABSTRACT)/rpe_top.lef: $(HANDOFF_TOP_BUILD)/final.odb flow/common/layout_views.tcl
	mkdir -p $(@D) $(HANDOFF)/rpe_top
	FLOW_ODB=$< FLOW_LEF_OUT=$@ FLOW_PINS_OUT=$(HANDOFF)/rpe_top/rpe_top.pins.csv \
	    FLOW_CHAINS_OUT=$(HANDOFF)/rpe_top/rpe_top.chains.csv \
	    $(call PNR_RUN,$(TOP_ABSTRACT)/layout_views) flow/common/layout_views.tcl > /dev/null
$(HANDOFF)/rpe_bank/rpe_bank.chains.csv: $(HANDOFF)/rpe_bank/rpe_bank.pins.csv
$(HANDOFF)/rpe_bank/rpe_bank.pins.csv: $(HANDOFF_BANK_BUILD)/final.odb flow/common/layout_views.tcl
	mkdir -p $(@D) $(HANDOFF)/logs
	FLOW_ODB=$< FLOW_LEF_OUT= FLOW_PINS_OUT=$@ FLOW_CHAINS_OUT=$(HANDOFF)/rpe_bank/rpe_bank.chains.csv \
	    $(call PNR_RUN,$(HANDOFF)/logs/rpe_bank_layout_views) flow/common/layout_views.tcl > /dev/null

# Constraints per mode, written from the loaded level so that they read
# without the sign-off command's helper file. The top is loaded with the
# bank's timing views, as the sign-off command times it.
SDC_ENV_rpe_top  = FLOW_DESIGN=rpe_top FLOW_NETLIST=$(HANDOFF_TOP_BUILD)/final.v FLOW_SPEF=$(HANDOFF_TOP_PARASITICS)/final.slow.spef \
                   FLOW_SDC=$(TOP_SDC) FLOW_SDC_LIBS_SLOW="$(LIBS_SS) $(HANDOFF_BANK_VIEWS)/rpe_bank_slow.lib" \
                   FLOW_SDC_LIBS_FAST="$(LIBS_FF) $(HANDOFF_BANK_VIEWS)/rpe_bank_fast.lib"
SDC_ENV_rpe_bank = FLOW_DESIGN=rpe_bank FLOW_NETLIST=$(HANDOFF_BANK_BUILD)/final.v \
                   FLOW_SPEF=$(HANDOFF_BANK_BUILD)/final.spef \
                   FLOW_SDC=$(BANK_SDC) FLOW_SDC_LIBS_SLOW="$(LIBS_SS) $(BANK_VIEWS)" \
                   FLOW_SDC_LIBS_FAST="$(LIBS_FF) $(BANK_VIEWS)"
SDC_INPUTS = flow/common/write_sdc.tcl /opt/signoff/sdc.tcl
SDC_TOP_INPUTS = $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_PARASITICS)/final.slow.spef $(HANDOFF_BANK_VIEWS)/rpe_bank.lef \
                 $(TOP_SDC) $(SDC_INPUTS)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rpe_top/rpe_top.$(mode).sdc): $(SDC_TOP_INPUTS)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rpe_bank/rpe_bank.$(mode).sdc): \
    $(HANDOFF_BANK_BUILD)/final.odb $(HANDOFF_BANK_BUILD)/final.spef $(BANK_SDC) $(SDC_INPUTS)
$(HANDOFF)/%.sdc:
	mkdir -p $(@D) $(HANDOFF)/logs
	env $(SDC_ENV_$(notdir $(@D))) FLOW_COMMON=flow/common SIGNOFF_MODE=$(subst .,,$(suffix $*)) \
	    FLOW_SDC_OUT=$@ $(call PNR_RUN,$(HANDOFF)/logs/$(notdir $*)) flow/common/write_sdc.tcl > /dev/null

# The top's timing views come from the flat design, the bank's netlist in
# each copy, since a port's paths may run into the banks. The clock gate's
# Liberty is read without the condition that drops its arc where an enable
# is held high.
$(TOP_ABSTRACT)/liberty/%.list: scripts/flat_timing.py
	mkdir -p $(@D)/$*
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import flat_timing; print(*flat_timing.mended_libs(sys.argv[2:], sys.argv[1]))' \
	    $(@D)/$* $(HANDOFF_LIBS_$*) > $@.tmp
	mv $@.tmp $@

.PRECIOUS: $(TOP_ABSTRACT)/liberty/%.list $(TOP_ABSTRACT)/func/rpe_top_%.lib $(TOP_ABSTRACT)/shift/rpe_top_shift_%.lib

TOP_FLAT_ENV = FLOW_COMMON=flow/common FLOW_TOP=flow/top TOP_NETLIST=$(HANDOFF_TOP_BUILD)/final.v \
               TOP_BANK_NETLIST=$(HANDOFF_BANK_BUILD)/final.v TOP_BANK_SPEF=$(HANDOFF_BANK_BUILD)/final.spef
TOP_FLAT_INPUTS = $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_BANK_BUILD)/final.odb $(HANDOFF_BANK_BUILD)/final.spef \
                  $(BANK_VIEWS) flow/top/flat.tcl

# One set of views per mode, in a folder of its own: func, which bist
# shares, and shift. Their constraints leave out the driving cells. The
# port arcs are compared with flat timing under the handed-off
# constraints of the same mode, and the scan ports are listed.
define top_timing_views
$(TOP_ABSTRACT)/$(1)/views.sdc: $(SDC_TOP_INPUTS)
	mkdir -p $$(@D)
	env $$(SDC_ENV_rpe_top) FLOW_COMMON=flow/common SIGNOFF_MODE=$(1) RPE_SDC_VIEWS=1 FLOW_SDC_OUT=$$@ \
	    $$(call PNR_RUN,$$(@D)/views_sdc) flow/common/write_sdc.tcl > /dev/null

$(TOP_ABSTRACT)/$(1)/$(2)_%.lib: $(TOP_ABSTRACT)/$(1)/views.sdc $(TOP_ABSTRACT)/liberty/%.list \
                                 $(HANDOFF_TOP_PARASITICS)/final.%.spef $(TOP_FLAT_INPUTS) flow/top/abstract.tcl
	env $$(TOP_FLAT_ENV) TOP_SPEF=$(HANDOFF_TOP_PARASITICS)/final.$$*.spef FLOW_SDC=$$< \
	    FLOW_VIEW_LIBS="$$$$(cat $(TOP_ABSTRACT)/liberty/$$*.list) $(BANK_VIEWS)" \
	    FLOW_VIEW_LIBRARY=$(2)_$$* FLOW_VIEW_OUT=$$@.tmp \
	    $$(call PNR_RUN,$$(@D)/abstract_$$*) flow/top/abstract.tcl > /dev/null
	mv $$@.tmp $$@

$(TOP_ABSTRACT)/$(1)/port_arcs.%.txt: $(TOP_ABSTRACT)/$(1)/$(2)_%.lib $(HANDOFF)/rpe_top/rpe_top.$(1).sdc \
                                      flow/top/port_arcs.tcl scripts/port_arcs.py
	env $$(TOP_FLAT_ENV) TOP_SPEF=$(HANDOFF_TOP_PARASITICS)/final.$$*.spef FLOW_SDC=$(HANDOFF)/rpe_top/rpe_top.$(1).sdc \
	    FLOW_VIEW_LIBS="$$$$(cat $(TOP_ABSTRACT)/liberty/$$*.list) $(BANK_VIEWS)" \
	    FLOW_ARCS_OUT=$$(@D)/port_paths.$$*.txt \
	    $$(call PNR_RUN,$$(@D)/port_arcs_$$*) flow/top/port_arcs.tcl > /dev/null
	python3 scripts/port_arcs.py --liberty $$< --flat $$(@D)/port_paths.$$*.txt \
	    --sdc $(HANDOFF)/rpe_top/rpe_top.$(1).sdc --corner $$* --show 'scan_(in|out)' --report $$@.tmp > /dev/null
	mv $$@.tmp $$@
endef
$(eval $(call top_timing_views,func,rpe_top))
$(eval $(call top_timing_views,shift,rpe_top_shift))

# Every view read back once: each LEF into an empty design with the
# Liberty views of its level, and each SDC onto the handed-off netlist.
# Nothing is rebuilt here, so a missing view fails.
CHECK_SDC_LIBS_rpe_top  = $(LIBS_SS) $(HANDOFF)/rpe_bank/rpe_bank_slow.lib
CHECK_SDC_LIBS_rpe_bank = $(LIBS_SS) $(BANK_VIEWS)
CHECK_VIEWS_rpe_top     = $(filter %.lib,$(HANDOFF_TOP))
CHECK_VIEWS_rpe_bank    = $(filter %.lib,$(HANDOFF_BANK))

# A timing view written with several corners loaded can carry the slow
# corner's figures, which hide hold misses at the carrier. Every
# clock-to-output arc and minimum period of a faster view must therefore
# be at least 1% below the slower one's. The check is also run once with
# the slow view in the place of the fast one (the second argument), where
# it must fail.
corner_views = --slow $(1)_slow.lib --typical $(1)_typical.lib --fast $(1)_$(2).lib

handoff-check:
	mkdir -p $(HANDOFF)/logs
	for view in $(HANDOFF_TOP) $(HANDOFF_BANK); do \
	    test -s $$view || { echo "handoff-check: $$view is missing or empty"; exit 1; }; \
	done
	for list in $(filter %.spares.csv,$(HANDOFF_TOP) $(HANDOFF_BANK)); do \
	    test $$(sed 1d $$list | grep -c .) -gt 0 || { echo "handoff-check: $$list lists no cell"; exit 1; }; \
	done
	for list in $(filter %.masks.txt,$(HANDOFF_TOP) $(HANDOFF_BANK)); do \
	    grep -q "^verdict: PASS" $$list || { echo "handoff-check: $$list has no passing verdict"; exit 1; }; \
	done
	! grep -l "^source \|at_mean_arrival" $(HANDOFF)/*/*.sdc
	for level in rpe_top rpe_bank; do \
	    libs="$(CHECK_VIEWS_rpe_top)"; [ $$level = rpe_bank ] && libs="$(CHECK_VIEWS_rpe_bank)"; \
	    env FLOW_COMMON=flow/common CHECK_CELL=$$level CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(HANDOFF)/$$level/$$level.lef \
	        CHECK_LIBS="$$libs" \
	        $(call PNR_RUN,$(HANDOFF)/logs/$${level}_check_views) flow/common/check_views.tcl | grep "^check_views" || exit 1; \
	done
	for level in rpe_top rpe_bank; do \
	    for mode in $(HANDOFF_MODES); do \
	        libs="$(CHECK_SDC_LIBS_rpe_top)"; [ $$level = rpe_bank ] && libs="$(CHECK_SDC_LIBS_rpe_bank)"; \
	        env FLOW_COMMON=flow/common CHECK_CELL=$$level CHECK_NETLIST=$(HANDOFF)/$$level/$$level.v \
	            CHECK_SDC=$(HANDOFF)/$$level/$$level.$$mode.sdc CHECK_LIBS="$$libs" \
	            $(call PNR_RUN,$(HANDOFF)/logs/$${level}_check_$$mode) flow/common/check_views.tcl | grep "^check_views" || exit 1; \
	    done; \
	done
	for view in rpe_top/rpe_top rpe_top/rpe_top_shift rpe_bank/rpe_bank; do \
	    show=; [ $$view = rpe_top/rpe_top ] && show="--show ^verdict_ --sdc $(HANDOFF)/rpe_top/rpe_top.func.sdc"; \
	    python3 scripts/view_corners.py $(call corner_views,$(HANDOFF)/$${view},fast) $$show \
	        > $(HANDOFF)/logs/$$(basename $$view)_corners.txt || { cat $(HANDOFF)/logs/$$(basename $$view)_corners.txt; exit 1; }; \
	done
	grep -A2 "^range" $(HANDOFF)/logs/rpe_top_corners.txt
	! python3 scripts/view_corners.py $(call corner_views,$(HANDOFF)/rpe_top/rpe_top,slow) > $(HANDOFF)/logs/selftest_corners.txt
	grep -q "fast [0-9.]* ps, not below slow" $(HANDOFF)/logs/selftest_corners.txt
	@echo "handoff-check: every view of both levels reads back, fast views lead the slow ones, and the slow view fails as a fast one"

# the top's timing views against flat timing of its ports
handoff-arcs: $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(TOP_ABSTRACT)/$(mode)/port_arcs.$(corner).txt))
	cat $^

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_1.5) $(HANDOFF_1.3) $(HANDOFF_1.2) $(HANDOFF_1.1) $(HANDOFF_1.0) $(TOP_ABSTRACT) $(HANDOFF_ECO_ABSTRACT) \
	    $(HANDOFF_SPARE_ABSTRACT) $(HANDOFF_REV2_ABSTRACT)

include flow/handoff_3way.mk
