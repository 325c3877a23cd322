# Releases 1.6 and 2.1: the top of each released part laid out again with
# the TAP's update edge and BIST status mended (eco/tap/), in folders of
# its own. Each bank is that of its release, unchanged. Included by the
# Makefile after flow/3way.mk; every rule runs from the root of the
# checkout.

TAP_REV2  := $(TAP_BUILD)/rev2
TAP_GRADE := $(TAP_BUILD)/grade
TAP_3WAY  := $(TAP_BUILD)/3way

TAP_REV2_RTL = $(TAP_SRC)/rtl/rpe_pkg.sv $$(ls $(TAP_SRC)/rtl/*.sv | grep -v /rpe_pkg.sv)
TAP_3WAY_RTL = $(TAP_3WAY_SRC)/rtl/rpe_pkg.sv $$(ls $(TAP_3WAY_SRC)/rtl/*.sv | grep -v /rpe_pkg.sv)

# The tops are laid out by the settings of 2.0, which are those that 1.5
# learned: no buffering against crosstalk, hold repaired once on the
# extracted wires of the routed ECO stage, and constraints read again on
# estimated and extracted wires. Each keeps the pin places of its release.
TAP_LAYOUT := LAYOUT_HOOKS=tools/recovery_hooks.tcl LAYOUT_SDC_ON_WIRES=1 TOP_ECO_HOLD=8 TOP_EARLY_HOLD=0

# The released bank's views and layout are inputs here and never remade:
# the stages that made them are those of their own release.
tap_keep = $(foreach file,$(1),-o $(file))

# revision 2 at 1.125 GHz, with the bank of 1.3
TAP_REV2_BANK := $(TAP_REV2)/bank
TAP_REV2_VARS = $(TAP_LAYOUT) TOP_BUILD=$(TAP_REV2)/rpe_top TOP_RTL="$$(echo $(TAP_REV2_RTL))" \
                TOP_BANK_VIEWS=$(REV2_BANK)/abstract TOP_BANK_GDS=$(REV2_BANK)/final.gds \
                SPARE_BUILD=$(TAP_REV2)/spare SPARE_BANK=$(TAP_REV2_BANK) SPARE_TOP_START=$(TAP_REV2)/rpe_top \
                TOP_PIN_PLACES=$(REV2_TOP)/final.def TOP_EARLY_CONFIG=signoff/rpe_top_rev2_tap.toml
TAP_REV2_MAKE = $(MAKE) --no-print-directory $(TAP_REV2_VARS) \
                $(call tap_keep,$(REV2_BANK)/abstract/rpe_bank.lef $(REV2_BANK)/final.gds \
                                $(TAP_REV2_BANK)/abstract/rpe_bank.lef $(TAP_REV2_BANK)/final.gds $(REV2_TOP)/final.def)

# the 1.25 GHz grade, synthesized at 800 ps, with the bank of 1.5
TAP_GRADE_SYNTH := $(TAP_GRADE)/synth_top
TAP_GRADE_VARS = $(REC_VARS) TOP_BUILD=$(TAP_GRADE)/rpe_top TOP_RTL="$$(echo $(TAP_REV2_RTL))" \
                 TOP_NETLIST=$(TAP_GRADE_SYNTH)/synth/synth.v \
                 SPARE_BUILD=$(TAP_GRADE)/spare SPARE_BANK=$(REC_SPARE)/rpe_bank SPARE_TOP_START=$(TAP_GRADE)/rpe_top \
                 TOP_PIN_PLACES=$(REC_SPARE)/rpe_top/final.def TOP_EARLY_CONFIG=signoff/rpe_top_1250mhz_tap.toml
TAP_GRADE_MAKE = $(MAKE) --no-print-directory $(TAP_GRADE_VARS) \
                 $(call tap_keep,$(REC_SPARE)/rpe_bank/abstract/rpe_bank.lef $(REC_SPARE)/rpe_bank/final.gds \
                                 $(REC_SPARE)/rpe_top/final.def)

# the three-way derivative, with the bank of 2.0
TAP_3WAY_VARS = $(THREEWAY_VARS) TOP_BUILD=$(TAP_3WAY)/rpe_top TOP_RTL="$$(echo $(TAP_3WAY_RTL))" \
                SPARE_BUILD=$(TAP_3WAY)/spare SPARE_BANK=$(THREEWAY_SPARE)/rpe_bank SPARE_TOP_START=$(TAP_3WAY)/rpe_top \
                TOP_PIN_PLACES=$(THREEWAY_SPARE)/rpe_top/final.def \
                TOP_EARLY_CONFIG=signoff/rpe_top_3way_tap.toml CHECK_TOP_CONFIG=signoff/rpe_top_3way_tap.toml
TAP_3WAY_MAKE = $(MAKE) --no-print-directory $(TAP_3WAY_VARS) \
                $(call tap_keep,$(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank.lef $(THREEWAY_SPARE)/rpe_bank/final.gds \
                                $(THREEWAY_SPARE)/rpe_top/final.def)

.PHONY: tap-rev2-top tap-rev2-top-% tap-rev2-spare-top tap-grade-synth tap-grade-top tap-grade-top-% \
        tap-grade-spare-top tap-3way-top tap-3way-top-% tap-3way-spare-top tap

# The spare stage reads the bank's abstract and layout from one folder,
# which for 1.3's bank is a folder of links to them.
ifneq ($(SPARE_BANK),$(TAP_REV2_BANK))
$(TAP_REV2_BANK)/abstract/rpe_bank.lef: | rev2-bank
	mkdir -p $(TAP_REV2_BANK)
	ln -sfn $(abspath $(REV2_BANK))/abstract $(TAP_REV2_BANK)/abstract
	ln -sfn $(abspath $(REV2_BANK))/final.gds $(TAP_REV2_BANK)/final.gds
endif

tap-rev2-top: tap-src rev2-top $(TAP_REV2_BANK)/abstract/rpe_bank.lef
	mkdir -p $(TAP_REV2)/rpe_top
	$(TAP_REV2_MAKE) top-gds top-picture
tap-rev2-top-%: tap-src rev2-bank
	mkdir -p $(TAP_REV2)/rpe_top
	$(TAP_REV2_MAKE) top-$*
tap-rev2-spare-top: tap-rev2-top
	$(TAP_REV2_MAKE) spare-top

tap-grade-synth: tap-src recovery-synth
	$(GRADE_MAKE) TOP_BUILD=$(TAP_GRADE_SYNTH) TOP_RTL="$$(echo $(TAP_REV2_RTL))" top-synth
tap-grade-top: tap-grade-synth recovery-spare-top
	mkdir -p $(TAP_GRADE)/rpe_top
	$(TAP_GRADE_MAKE) top-gds top-picture
tap-grade-top-%: tap-grade-synth
	mkdir -p $(TAP_GRADE)/rpe_top
	$(TAP_GRADE_MAKE) top-$*
tap-grade-spare-top: tap-grade-top
	$(TAP_GRADE_MAKE) spare-top

tap-3way-top: tap-3way-src 3way-spare-top
	mkdir -p $(TAP_3WAY)/rpe_top
	$(TAP_3WAY_MAKE) top-gds top-picture
tap-3way-top-%: tap-3way-src
	mkdir -p $(TAP_3WAY)/rpe_top
	$(TAP_3WAY_MAKE) top-$*
tap-3way-spare-top: tap-3way-top
	$(TAP_3WAY_MAKE) spare-top

tap: tap-rev2-spare-top tap-grade-spare-top tap-3way-spare-top

# The released bank's DEF in a database, as the start of its frozen
# check: the final DEF is the same file, which the command will not take
# as a start.
TAP_RELEASED_DB = FLOW_COMMON=flow/common FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(BANK_LEFS)" \
                  $(call OPENROAD_RUN,$(@D)/released) flow/eco/released_db.tcl > /dev/null
$(TAP_REV2)/rpe_bank/released.odb: $(REV2_BANK)/final.def flow/eco/released_db.tcl
	mkdir -p $(@D)
	FLOW_DEF=$< FLOW_ODB_OUT=$@ $(TAP_RELEASED_DB)
$(TAP_GRADE)/rpe_bank/released.odb: $(REC_SPARE)/rpe_bank/final.def flow/eco/released_db.tcl
	mkdir -p $(@D)
	FLOW_DEF=$< FLOW_ODB_OUT=$@ $(TAP_RELEASED_DB)
$(TAP_3WAY)/rpe_bank/released.odb: $(THREEWAY_SPARE)/rpe_bank/final.def flow/eco/released_db.tcl
	mkdir -p $(@D)
	FLOW_DEF=$< FLOW_ODB_OUT=$@ $(TAP_RELEASED_DB)

# sign-off, bank first
.PHONY: tap-rev2-bank-signoff tap-rev2-top-signoff tap-grade-bank-signoff tap-grade-top-signoff \
        tap-3way-bank-signoff tap-3way-top-signoff tap-bench
tap-rev2-bank-signoff: tap-src rev2-bank rev2-synth $(TAP_REV2)/rpe_bank/released.odb
	$(SIGNOFF) run signoff/rpe_bank_rev2_tap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
tap-rev2-top-signoff: tap-rev2-spare-top rev2-top
	$(SIGNOFF) run signoff/rpe_top_rev2_tap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

tap-grade-bank-signoff: tap-src recovery-spare-bank $(TAP_GRADE)/rpe_bank/released.odb
	$(SIGNOFF) run signoff/rpe_bank_1250mhz_tap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
tap-grade-top-signoff: tap-grade-spare-top recovery-spare-top
	$(SIGNOFF) run signoff/rpe_top_1250mhz_tap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

tap-3way-bank-signoff: tap-3way-src 3way-spare-bank $(TAP_3WAY)/rpe_bank/released.odb
	$(SIGNOFF) run signoff/rpe_bank_3way_tap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
tap-3way-top-signoff: tap-3way-spare-top 3way-spare-top
	$(SIGNOFF) run signoff/rpe_top_3way_tap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# lock, design and testbench of the mended configurations, with the
# coverage and mutants of 2.1, under names of their own, as CI runs them
tap-bench: tap-src tap-3way-src
	$(SIGNOFF) run signoff/rpe_top_rev2_tap.toml -D run=-bench --only lock,design,bench
	$(SIGNOFF) run signoff/rpe_bank_3way_tap.toml -D run=-bench --only lock,design
	$(SIGNOFF) run signoff/rpe_top_3way_tap.toml -D run=-bench --only lock,design,bench,coverage,mutants

# The project's own checks on the sign-off outputs of each mended part:
# those of its release, on the mended sources and top, with the
# constraints read after the parasitics, as sign-off reads them.
tap_check_vars = CHECKS=$(1) CHECK_TB=$(4)/tb CHECK_DESIGN=$(4)/design.json CHECK_BANK_DESIGN=$(4)/rpe_bank.json \
                 CHECK_FLAT_FLAGS=--sdc-on-wires \
                 CHECK_BANK_FINAL=$(2)/layout/final.v CHECK_TOP_FINAL=$(3)/layout/final.v \
                 CHECK_BANK_DEF=$(2)/layout/final.def CHECK_TOP_DEF=$(3)/layout/final.def \
                 CHECK_BANK_SPEF='$(2)/parasitics/{corner}.spef' CHECK_TOP_SPEF='$(3)/parasitics/{corner}.spef' \
                 DROP_TOP_ODB=$(6)/final.odb DROP_BUMPS=$(5)/3_bumps.csv \
                 DROP_WORK=$(1)/drop DROP_REPORT=$(1)/drop.txt \
                 DROP_TOP_NETLIST=$(3)/layout/final.v DROP_BANK_NETLIST=$(2)/layout/final.v \
                 DROP_TOP_SPEF=$(3)/parasitics/TT.spef DROP_BANK_SPEF=$(2)/parasitics/TT.spef \
                 BIST_TOP_NETLIST=$(3)/layout/final.v BIST_BANK_NETLIST=$(2)/layout/final.v \
                 BIST_WORK=$(1)/bist_netlist BIST_REPORT=$(1)/bist_netlist.txt

TAP_REV2_CHECKS  := build/checks-tap-rev2
TAP_GRADE_CHECKS := build/checks-tap-grade
TAP_3WAY_CHECKS  := build/checks-tap-3way
TAP_REV2_CHECK_VARS = $(call tap_check_vars,$(TAP_REV2_CHECKS),build/signoff/rpe_bank_rev2_tap,build/signoff/rpe_top_rev2_tap,$(TAP_SRC),$(TAP_REV2)/rpe_top,$(TAP_REV2)/spare/rpe_top) \
                      DROP_BANK_ODB=$(REV2_BANK)/final.odb BIST_RUNS="$(ECO_BIST_RUNS)" CHECK_TOP_CONFIG=signoff/rpe_top_rev2_tap.toml
TAP_GRADE_CHECK_VARS = $(call tap_check_vars,$(TAP_GRADE_CHECKS),build/signoff/rpe_bank_1250mhz_tap,build/signoff/rpe_top_1250mhz_tap,$(TAP_SRC),$(TAP_GRADE)/rpe_top,$(TAP_GRADE)/spare/rpe_top) \
                       DROP_BANK_ODB=$(REC_SPARE)/rpe_bank/final.odb BIST_RUNS="$(ECO_BIST_RUNS)" BIST_CLOCK_PERIOD=$(GRADE_PERIOD_NS) \
                       CHECK_TOP_CONFIG=signoff/rpe_top_1250mhz_tap.toml
TAP_3WAY_CHECK_VARS = $(call tap_check_vars,$(TAP_3WAY_CHECKS),build/signoff/rpe_bank_3way_tap,build/signoff/rpe_top_3way_tap,$(TAP_3WAY_SRC),$(TAP_3WAY)/rpe_top,$(TAP_3WAY)/spare/rpe_top) \
                      DROP_BANK_ODB=$(THREEWAY_SPARE)/rpe_bank/final.odb BIST_RUNS="$(THREEWAY_BIST_RUNS)" BIST_CLOCK_PERIOD=0.8888

.PHONY: tap-rev2-checks tap-grade-checks tap-3way-checks tap-rev2-timing-reports tap-grade-timing-reports tap-3way-timing-reports
# Every check runs, and the target fails at the end if any of them failed.
tap-rev2-checks: tap-src
	status=0; \
	$(TAP_REV2_MAKE) -k checks $(TAP_REV2_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory tap-top-reach TAP_PART=rev2 TAP_REACH_BANK=$(SPARE_REACH_BANK) TAP_REACH_TOP=$(SPARE_REACH_TOP) \
	    TAP_LEF=$(REV2_BANK)/abstract/rpe_bank.lef TAP_CHECKS=$(TAP_REV2_CHECKS) \
	    TAP_BANK_USED="--used $(call rev2_used,$(REV2_BANK)/table.csv)" || status=1; \
	exit $$status

tap-grade-checks: tap-src
	status=0; \
	$(TAP_GRADE_MAKE) -k checks $(TAP_GRADE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory tap-top-reach TAP_PART=1250mhz TAP_REACH_BANK=$(REC_SPARE_REACH_BANK) TAP_REACH_TOP=$(REC_SPARE_REACH_TOP) \
	    TAP_LEF=$(REC_SPARE)/rpe_bank/abstract/rpe_bank.lef TAP_CHECKS=$(TAP_GRADE_CHECKS) || status=1; \
	exit $$status

tap-3way-checks: tap-3way-src
	status=0; \
	$(TAP_3WAY_MAKE) -k checks $(TAP_3WAY_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory tap-top-reach TAP_PART=3way TAP_REACH_BANK=$(THREEWAY_SPARE_REACH_BANK) TAP_REACH_TOP=$(THREEWAY_SPARE_REACH_TOP) \
	    TAP_LEF=$(THREEWAY_SPARE)/rpe_bank/abstract/rpe_bank.lef TAP_CHECKS=$(TAP_3WAY_CHECKS) || status=1; \
	exit $$status

# spare reach of both levels, with the bounds of each release; the spares
# that revision 2 took in the bank of 1.3 are left out
.PHONY: tap-top-reach
tap-top-reach:
	mkdir -p $(TAP_CHECKS)/reach
	$(SPARE_REACH_RUN) --def build/signoff/rpe_bank_$(TAP_PART)_tap/layout/final.def --bound $(TAP_REACH_BANK) \
	    --kinds $(call spare_kinds,$(SPARE_BANK_CELLS)) $(TAP_BANK_USED) > $(TAP_CHECKS)/reach/rpe_bank.txt \
	    || { cat $(TAP_CHECKS)/reach/rpe_bank.txt; exit 1; }
	$(SPARE_REACH_RUN) $(TAP_LEF) --def build/signoff/rpe_top_$(TAP_PART)_tap/layout/final.def \
	    --bound $(TAP_REACH_TOP) --kinds $(call spare_kinds,$(SPARE_TOP_CELLS)) > $(TAP_CHECKS)/reach/rpe_top.txt \
	    || { cat $(TAP_CHECKS)/reach/rpe_top.txt; exit 1; }
	cat $(TAP_CHECKS)/reach/rpe_bank.txt $(TAP_CHECKS)/reach/rpe_top.txt

# timing reports in every mode at SS and FF
tap_reports = $(MAKE) --no-print-directory timing-reports REPORTS=build/reports-tap-$(1) REPORT_EXTRA=--sdc-on-wires \
    REPORT_BANK_NETLIST=build/signoff/rpe_bank_$(1)_tap/layout/final.v REPORT_TOP_NETLIST=build/signoff/rpe_top_$(1)_tap/layout/final.v \
    REPORT_BANK_SPEF='build/signoff/rpe_bank_$(1)_tap/parasitics/{corner}.spef' \
    REPORT_TOP_SPEF='build/signoff/rpe_top_$(1)_tap/parasitics/{corner}.spef' \
    REPORT_REGISTER_FILES="$(2)/fakeregfile_128x64.lib $(2)/fakeregfile_32x46.lib"
tap-rev2-timing-reports:
	$(call tap_reports,rev2,build/rpe_bank/views)
tap-grade-timing-reports:
	$(call tap_reports,1250mhz,$(REC_BANK)/views) RPE_CORE_PERIOD=$(GRADE_PERIOD)
tap-3way-timing-reports:
	$(call tap_reports,3way,$(THREEWAY_BANK)/views)

# setup and hold of the derivative's score returns, its port timing per
# group and the coupling of its long nets, on the mended top
.PHONY: tap-3way-returns tap-3way-port-timing tap-3way-coupling
tap-3way-returns: tap-3way-top
	$(TAP_3WAY_MAKE) top-returns
	cat $(TAP_3WAY)/rpe_top/final.slow.returns.txt $(TAP_3WAY)/rpe_top/final.fast.returns.txt

tap-3way-port-timing:
	$(MAKE) --no-print-directory 3way-port-timing PORT_TIMING=build/port-timing-tap \
	    PORT_TOP_NETLIST=build/signoff/rpe_top_3way_tap/layout/final.v \
	    PORT_BANK_NETLIST=build/signoff/rpe_bank_3way_tap/layout/final.v \
	    PORT_TOP_SPEF='build/signoff/rpe_top_3way_tap/parasitics/{corner}.spef' \
	    PORT_BANK_SPEF='build/signoff/rpe_bank_3way_tap/parasitics/{corner}.spef' \
	    PORT_SIGNOFF_TIMING=build/signoff/rpe_top_3way_tap/timing

tap-3way-coupling:
	$(MAKE) --no-print-directory 3way-coupling COUPLING_TOP=build/signoff/rpe_top_3way_tap \
	    COUPLING_BANK_SPEF=build/signoff/rpe_bank_3way_tap/parasitics/SS.spef COUPLING_OUT=build/coupling-tap

# Release 2.1: the derivative's bank and mended top under the sign-off
# command, bank first, then the project's own checks and reports.
# SIGNOFF_FLAGS=--release makes it the release run.
.PHONY: signoff-2.1 signoff-1.6
signoff-2.1:
	$(MAKE) tap-3way-bank-signoff
	$(MAKE) tap-3way-top-signoff
	status=0; \
	for target in tap-3way-checks tap-3way-timing-reports tap-3way-returns tap-3way-port-timing tap-3way-coupling; do \
	    $(MAKE) $$target || status=1; \
	done; exit $$status

# Release 1.6: revision 2 at 1.125 GHz and in the 1.25 GHz grade, each
# bank first, then the project's own checks and reports.
signoff-1.6:
	$(MAKE) tap-rev2-bank-signoff
	$(MAKE) tap-rev2-top-signoff
	$(MAKE) tap-grade-bank-signoff
	$(MAKE) tap-grade-top-signoff
	status=0; \
	for target in tap-rev2-checks tap-grade-checks tap-rev2-timing-reports tap-grade-timing-reports; do \
	    $(MAKE) $$target || status=1; \
	done; exit $$status

# Hand-off views of each mended part, in a folder of its own: the bank of
# its release and the mended top. As for 2.0, the top's parasitics and its
# own views are written under the hand-off folder, and nothing here remakes
# a layout. Arguments: target, folder, top layout, bank layout, register
# file views, and the grade's core period where it applies.
define tap_handoff
.PHONY: $(1)
$(1):
	rm -rf $(2)
	$$(MAKE) --no-print-directory handoff-release $(6) HANDOFF=$(2) HANDOFF_SPARES=1 \
	    HANDOFF_BANK_BUILD=$(4) HANDOFF_TOP_BUILD=$(3) \
	    HANDOFF_TOP_PARASITICS=$(2)/work/rpe_top TOP_ABSTRACT=$(2)/work/rpe_top/abstract \
	    BANK_VIEWS="$(5)/fakeregfile_128x64.lib $(5)/fakeregfile_32x46.lib"

$(2)/work/rpe_top/final.%.spef: $(3)/final.odb $(4)/abstract/rpe_bank.lef flow/top/report.tcl
	mkdir -p $$(@D)
	ln -sfn $$(abspath $$<) $$(@D)/final.odb
	env $$(TOP_ENV) $(6) FLOW_BUILD=$$(@D) TOP_BANK_LEF=$(4)/abstract/rpe_bank.lef \
	    TOP_BANK_LIB_SLOW=$(4)/abstract/rpe_bank_slow.lib TOP_BANK_LIB_FAST=$(4)/abstract/rpe_bank_fast.lib \
	    TOP_BANK_LIB_TYPICAL=$(4)/abstract/rpe_bank_typical.lib \
	    FLOW_STAGE=final FLOW_VIEW_CORNER=$$* FLOW_ROUTED=1 $$(call PNR_RUN,$$(@D)/final.$$*) flow/top/report.tcl > /dev/null
endef
$(eval $(call tap_handoff,handoff-2.1,build/handoff-2.1,$(TAP_3WAY)/spare/rpe_top,$(THREEWAY_SPARE)/rpe_bank,$(THREEWAY_BANK)/views))
$(eval $(call tap_handoff,handoff-1.6,build/handoff-1.6,$(TAP_REV2)/spare/rpe_top,$(REV2_BANK),build/rpe_bank/views))
$(eval $(call tap_handoff,handoff-1.6-grade,build/handoff-1.6-grade,$(TAP_GRADE)/spare/rpe_top,$(REC_SPARE)/rpe_bank,$(REC_BANK)/views,RPE_CORE_PERIOD=$(GRADE_PERIOD)))
