# Release 2.0, the three-way derivative: the views of its final layouts
# with spares and decap (flow/3way.mk), both levels with their spare
# lists. Included at the end of flow/handoff.mk.

# Nothing here remakes a layout. The hand-off make runs without the
# derivative's layout settings, so its layout files have no rule there
# and only their dates count. The top's parasitics and its own views are
# written under the hand-off folder, not beside the layout.
THREEWAY_HANDOFF_WORK = $(HANDOFF)/work/rpe_top
THREEWAY_HANDOFF_VARS = HANDOFF=$(HANDOFF) HANDOFF_SPARES=1 \
                        HANDOFF_BANK_BUILD=$(THREEWAY_SPARE)/rpe_bank HANDOFF_TOP_BUILD=$(THREEWAY_SPARE)/rpe_top \
                        HANDOFF_TOP_PARASITICS=$(THREEWAY_HANDOFF_WORK) TOP_ABSTRACT=$(THREEWAY_HANDOFF_WORK)/abstract \
                        BANK_VIEWS="$(THREEWAY_BANK)/views/fakeregfile_128x64.lib $(THREEWAY_BANK)/views/fakeregfile_32x46.lib"

# The folder may hold another release's views under the same names, some
# of them newer than the derivative's layouts. A note of the release and
# its sources is kept there, and the views are cleared when it changes.
THREEWAY_HANDOFF_RELEASE = release 2.0 from $(THREEWAY_SPARE)/rpe_bank and $(THREEWAY_SPARE)/rpe_top

.PHONY: 3way-handoff
3way-handoff:
	mkdir -p $(HANDOFF)
	echo "$(THREEWAY_HANDOFF_RELEASE)" > $(HANDOFF)/release.new
	if ! cmp -s $(HANDOFF)/release.new $(HANDOFF)/release.txt; then \
	    rm -rf $(HANDOFF)/rpe_top $(HANDOFF)/rpe_bank $(HANDOFF)/logs $(HANDOFF)/work; fi
	mv $(HANDOFF)/release.new $(HANDOFF)/release.txt
	$(MAKE) --no-print-directory handoff-release $(THREEWAY_HANDOFF_VARS)

# The top's parasitics at each corner, from its final database, by the
# report of the top's flow, which writes its timing report beside them.
# The report reads the database from the folder that it writes to, so a
# link to it is made there.
$(THREEWAY_HANDOFF_WORK)/final.%.spef: $(THREEWAY_SPARE)/rpe_top/final.odb $(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank.lef \
                                       flow/top/report.tcl
	mkdir -p $(@D)
	ln -sfn $(abspath $<) $(@D)/final.odb
	env $(TOP_ENV) FLOW_BUILD=$(@D) TOP_BANK_LEF=$(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank.lef \
	    TOP_BANK_LIB_SLOW=$(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank_slow.lib \
	    TOP_BANK_LIB_FAST=$(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank_fast.lib \
	    TOP_BANK_LIB_TYPICAL=$(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank_typical.lib \
	    FLOW_STAGE=final FLOW_VIEW_CORNER=$* FLOW_ROUTED=1 $(call PNR_RUN,$(@D)/final.$*) flow/top/report.tcl > /dev/null
