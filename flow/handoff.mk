# Included by the Makefile after flow/bank.mk and flow/top.mk; every rule
# runs from the root of the checkout.

HANDOFF         ?= build/handoff
TOP_ABSTRACT    ?= $(TOP_BUILD)/abstract
HANDOFF_MODES   := func bist shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_LIBS_slow    = $(LIBS_SS)
HANDOFF_LIBS_typical = $(LIBS_TT)
HANDOFF_LIBS_fast    = $(LIBS_FF)

# what each level hands on, in $(HANDOFF)/LEVEL/
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .lef .v .pins.csv .chains.csv \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib .$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_TOP  := $(call handoff_views,rpe_top)
HANDOFF_BANK := $(call handoff_views,rpe_bank)

.PHONY: handoff handoff-views handoff-check handoff-arcs handoff-clean

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check handoff-arcs

handoff-views: $(HANDOFF_TOP) $(HANDOFF_BANK)

# The top's parasitics are written by its report at each corner, so they
# follow the final database.
$(TOP_BUILD)/final.%.spef: $(TOP_BUILD)/final.%.rpt ;

# Layout, netlist and parasitics as the flows wrote them. The extraction
# rules have one corner, so the bank's one file serves all three.
define copy_view
$(1): $(2) $(3)
	mkdir -p $$(@D)
	cp $(2) $$@
endef
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.gds,$(TOP_BUILD)/final.gds))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.def,$(TOP_BUILD)/final.def,$(TOP_BUILD)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.v,$(TOP_BUILD)/final.v,$(TOP_BUILD)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.lef,$(TOP_ABSTRACT)/rpe_top.lef))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.gds,$(BANK)/final.gds))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.def,$(BANK)/final.def,$(BANK)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.v,$(BANK)/final.v,$(BANK)/final.odb))
$(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.lef,$(BANK)/abstract/rpe_bank.lef))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top.$(corner).spef,$(TOP_BUILD)/final.$(corner).spef)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_top/rpe_top_$(corner).lib,$(TOP_ABSTRACT)/rpe_top_$(corner).lib)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank.$(corner).spef,$(BANK)/final.spef)) \
    $(eval $(call copy_view,$(HANDOFF)/rpe_bank/rpe_bank_$(corner).lib,$(BANK)/abstract/rpe_bank_$(corner).lib,$(BANK)/abstract/rpe_bank.lef)))

# pins and scan chains of each level, from its final database; the top's
# LEF abstract from the same session
$(HANDOFF)/rpe_top/rpe_top.pins.csv $(HANDOFF)/rpe_top/rpe_top.chains.csv: $(TOP_ABSTRACT)/rpe_top.lef
$(TOP_ABSTRACT)/rpe_top.lef: $(TOP_BUILD)/final.odb flow/common/layout_views.tcl
	mkdir -p $(@D) $(HANDOFF)/rpe_top
	FLOW_ODB=$< FLOW_LEF_OUT=$@ FLOW_PINS_OUT=$(HANDOFF)/rpe_top/rpe_top.pins.csv \
	    FLOW_CHAINS_OUT=$(HANDOFF)/rpe_top/rpe_top.chains.csv \
	    $(call PNR_RUN,$(TOP_ABSTRACT)/layout_views) flow/common/layout_views.tcl > /dev/null
$(HANDOFF)/rpe_bank/rpe_bank.chains.csv: $(HANDOFF)/rpe_bank/rpe_bank.pins.csv
$(HANDOFF)/rpe_bank/rpe_bank.pins.csv: $(BANK)/final.odb flow/common/layout_views.tcl
	mkdir -p $(@D) $(HANDOFF)/logs
	FLOW_ODB=$< FLOW_LEF_OUT= FLOW_PINS_OUT=$@ FLOW_CHAINS_OUT=$(HANDOFF)/rpe_bank/rpe_bank.chains.csv \
	    $(call PNR_RUN,$(HANDOFF)/logs/rpe_bank_layout_views) flow/common/layout_views.tcl > /dev/null

# Constraints per mode, written from the loaded level so that they read
# without the sign-off command's helper file. The top is loaded with the
# bank's timing views, as the sign-off command times it.
SDC_ENV_rpe_top  = FLOW_DESIGN=rpe_top FLOW_NETLIST=$(TOP_BUILD)/final.v FLOW_SPEF=$(TOP_BUILD)/final.slow.spef \
                   FLOW_SDC=$(TOP_SDC) FLOW_SDC_LIBS_SLOW="$(LIBS_SS) $(TOP_BANK_LIB_SLOW)" \
                   FLOW_SDC_LIBS_FAST="$(LIBS_FF) $(TOP_BANK_LIB_FAST)"
SDC_ENV_rpe_bank = FLOW_DESIGN=rpe_bank FLOW_NETLIST=$(BANK)/final.v FLOW_SPEF=$(BANK)/final.spef \
                   FLOW_SDC=$(BANK_SDC) FLOW_SDC_LIBS_SLOW="$(LIBS_SS) $(BANK_VIEWS)" \
                   FLOW_SDC_LIBS_FAST="$(LIBS_FF) $(BANK_VIEWS)"
SDC_INPUTS = flow/common/write_sdc.tcl /opt/signoff/sdc.tcl
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rpe_top/rpe_top.$(mode).sdc): \
    $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.slow.spef $(TOP_BANK_LEF) $(TOP_SDC) $(SDC_INPUTS)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rpe_bank/rpe_bank.$(mode).sdc): \
    $(BANK)/final.odb $(BANK)/final.spef $(BANK_SDC) $(SDC_INPUTS)
$(HANDOFF)/%.sdc:
	mkdir -p $(@D) $(HANDOFF)/logs
	env $(SDC_ENV_$(notdir $(@D))) FLOW_COMMON=flow/common SIGNOFF_MODE=$(subst .,,$(suffix $*)) \
	    FLOW_SDC_OUT=$@ $(call PNR_RUN,$(HANDOFF)/logs/$(notdir $*)) flow/common/write_sdc.tcl > /dev/null

# The top's timing views come from the flat design, the bank's netlist in
# each copy, since a port's paths may run into the banks. The constraints
# leave out the driving cells, and the clock gate's Liberty is read
# without the condition that drops its arc where an enable is held high.
$(TOP_ABSTRACT)/rpe_top.views.sdc: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.slow.spef $(TOP_BANK_LEF) \
                                   $(TOP_SDC) $(SDC_INPUTS)
	mkdir -p $(@D)
	env $(SDC_ENV_rpe_top) FLOW_COMMON=flow/common SIGNOFF_MODE=func RPE_SDC_VIEWS=1 FLOW_SDC_OUT=$@ \
	    $(call PNR_RUN,$(TOP_ABSTRACT)/views_sdc) flow/common/write_sdc.tcl > /dev/null
$(TOP_ABSTRACT)/liberty/%.list: scripts/flat_timing.py
	mkdir -p $(@D)/$*
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import flat_timing; print(*flat_timing.mended_libs(sys.argv[2:], sys.argv[1]))' \
	    $(@D)/$* $(HANDOFF_LIBS_$*) > $@.tmp
	mv $@.tmp $@

.PRECIOUS: $(TOP_ABSTRACT)/liberty/%.list $(TOP_ABSTRACT)/rpe_top_%.lib

TOP_FLAT_ENV = FLOW_COMMON=flow/common FLOW_TOP=flow/top TOP_NETLIST=$(TOP_BUILD)/final.v \
               TOP_BANK_NETLIST=$(BANK)/final.v TOP_BANK_SPEF=$(BANK)/final.spef
TOP_FLAT_INPUTS = $(TOP_BUILD)/final.odb $(BANK)/final.odb $(BANK)/final.spef $(BANK_VIEWS) flow/top/flat.tcl
$(TOP_ABSTRACT)/rpe_top_%.lib: $(TOP_ABSTRACT)/rpe_top.views.sdc $(TOP_ABSTRACT)/liberty/%.list \
                               $(TOP_BUILD)/final.%.spef $(TOP_FLAT_INPUTS) flow/top/abstract.tcl
	env $(TOP_FLAT_ENV) TOP_SPEF=$(TOP_BUILD)/final.$*.spef FLOW_SDC=$< FLOW_VIEW_CORNER=$* \
	    FLOW_VIEW_LIBS="$$(cat $(TOP_ABSTRACT)/liberty/$*.list) $(BANK_VIEWS)" FLOW_VIEW_OUT=$@.tmp \
	    $(call PNR_RUN,$(TOP_ABSTRACT)/abstract_$*) flow/top/abstract.tcl > /dev/null
	mv $@.tmp $@

# Every view read back once: each LEF into an empty design with the
# Liberty views of its level, and each SDC onto the handed-off netlist.
# Nothing is rebuilt here, so a missing view fails.
CHECK_SDC_LIBS_rpe_top  = $(LIBS_SS) $(HANDOFF)/rpe_bank/rpe_bank_slow.lib
CHECK_SDC_LIBS_rpe_bank = $(LIBS_SS) $(BANK_VIEWS)
handoff-check:
	mkdir -p $(HANDOFF)/logs
	for view in $(HANDOFF_TOP) $(HANDOFF_BANK); do \
	    test -s $$view || { echo "handoff-check: $$view is missing or empty"; exit 1; }; \
	done
	! grep -l "^source \|at_mean_arrival" $(HANDOFF)/*/*.sdc
	for level in rpe_top rpe_bank; do \
	    env FLOW_COMMON=flow/common CHECK_CELL=$$level CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(HANDOFF)/$$level/$$level.lef \
	        CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$$level/$${level}_$(corner).lib)" \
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
	@echo "handoff-check: every view of both levels reads back"

# the top's timing views against flat timing of its ports, in func mode
# with the handed-off constraints
handoff-arcs: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ABSTRACT)/port_arcs.$(corner).txt)
	cat $^
$(TOP_ABSTRACT)/port_arcs.%.txt: $(TOP_ABSTRACT)/rpe_top_%.lib $(HANDOFF)/rpe_top/rpe_top.func.sdc \
                                 flow/top/port_arcs.tcl scripts/port_arcs.py
	env $(TOP_FLAT_ENV) TOP_SPEF=$(TOP_BUILD)/final.$*.spef FLOW_SDC=$(HANDOFF)/rpe_top/rpe_top.func.sdc \
	    FLOW_VIEW_LIBS="$$(cat $(TOP_ABSTRACT)/liberty/$*.list) $(BANK_VIEWS)" \
	    FLOW_ARCS_OUT=$(TOP_ABSTRACT)/port_paths.$*.txt \
	    $(call PNR_RUN,$(TOP_ABSTRACT)/port_arcs_$*) flow/top/port_arcs.tcl > /dev/null
	python3 scripts/port_arcs.py --liberty $< --flat $(TOP_ABSTRACT)/port_paths.$*.txt \
	    --sdc $(HANDOFF)/rpe_top/rpe_top.func.sdc --corner $* --report $@.tmp > /dev/null
	mv $@.tmp $@

handoff-clean:
	rm -rf $(HANDOFF) $(TOP_ABSTRACT)
