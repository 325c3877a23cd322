# Included by the Makefile after tools/tools.mk; every rule runs from the
# root of the checkout.

TOP_BUILD    ?= build/rpe_top
TOP_THREADS  ?= 4
TOP_SDC      := constraints/rpe_top.sdc
TOP_RTL      ?= rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_NETLIST  ?= $(TOP_BUILD)/synth/synth.v

# The bank is a black box here, seen through the views that its own flow
# writes from its placed database, and its drop through that flow's map.
# The LEF is written last of the views, so it stands for all of them.
TOP_BANK_VIEWS   ?= build/rpe_bank/abstract
TOP_BANK_LEF      = $(TOP_BANK_VIEWS)/rpe_bank.lef
TOP_BANK_LIB_SLOW = $(TOP_BANK_VIEWS)/rpe_bank_slow.lib
TOP_BANK_LIB_FAST = $(TOP_BANK_VIEWS)/rpe_bank_fast.lib
TOP_BANK_VOLTAGES ?= build/rpe_bank/6_place_VDD.csv

$(TOP_BUILD)/%: private THREADS = $(TOP_THREADS)

# The TAP controller is cleared by trst_n alone, so the top keeps the
# flops with an asynchronous set and reset that the bank never uses.
TOP_DONT_USE        = $(filter-out DFFASRHQN*,$(DONT_USE))
TOP_LAYOUT_DONT_USE = $(filter-out DFFASRHQN*,$(LAYOUT_DONT_USE))

TOP_ENV = FLOW_COMMON=flow/common FLOW_TOP=flow/top FLOW_BUILD=$(TOP_BUILD) \
          FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS= \
          FLOW_LIBS_SLOW="$(LIBS_SS)" FLOW_LIBS_FAST="$(LIBS_FF)" FLOW_MACRO_LIBS= \
          FLOW_SDC=$(TOP_SDC) FLOW_RC=$(KIT_RC) FLOW_TRACKS=$(KIT_TRACKS) \
          FLOW_DONT_USE="$(TOP_LAYOUT_DONT_USE)" TOP_NETLIST=$(TOP_NETLIST) \
          TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) \
          TOP_BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) SIGNOFF_MODE=func

.PHONY: top-synth top-floorplan top-grid top-place top-ir top-early top-check top-flow

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-grid: $(TOP_BUILD)/3_grid.odb
top-place: $(TOP_BUILD)/4_place.odb
top-flow: top-place top-ir top-check

# synthesis at the slow corner, the bank kept as a black box
$(TOP_BUILD)/synth/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_BANK_LEF) $(SYNTH_SCRIPT)
	mkdir -p $(TOP_BUILD)/synth
	$(call SYNTH_RUN,$(TOP_BUILD)/synth/synth) -top rpe_top -out $(TOP_BUILD)/synth \
	    -sdc $(TOP_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) \
	    -libs "$(LIBS_SS) $(TOP_BANK_LIB_SLOW)" -files "$(TOP_RTL)" -blackbox rpe_bank \
	    -dont_use "$(TOP_DONT_USE)" > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	    { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }

# floorplan, banks, pins and taps
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl flow/top/common.tcl \
                              $(TOP_BANK_LEF) $(TOP_SDC)
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/2_floorplan) flow/top/floorplan.tcl

# power grid and bumps
$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/grid.tcl flow/top/common.tcl
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/3_grid) flow/top/grid.tcl

# timing-driven placement at the slow corner, and its report
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_grid.odb flow/top/place.tcl flow/top/timing.tcl flow/top/common.tcl
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/4_place) flow/top/place.tcl

# static drop with the banks at their planned peak power
$(TOP_BUILD)/ir/VDD.voltage.csv: $(TOP_BUILD)/4_place.odb flow/top/ir.tcl
	mkdir -p $(TOP_BUILD)/ir
	env $(TOP_ENV) $(call PNR_RUN,$(TOP_BUILD)/ir/ir) flow/top/ir.tcl

top-ir: $(TOP_BUILD)/ir/VDD.voltage.csv
	python3 scripts/top_ir.py --top $(TOP_BUILD)/ir --bank-voltages $(TOP_BANK_VOLTAGES) \
	    --report $(TOP_BUILD)/ir/estimate.txt

# constraints, exceptions and taps of every mode on the placed top
top-early: $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/rpe_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/4_place.def \
	    -D bank_views=$(TOP_BANK_VIEWS)

# outline, strips, gaps, taps, pin sides and the spine's contents
top-check: $(TOP_BUILD)/4_place.odb
	python3 scripts/top_outline.py --def $(TOP_BUILD)/4_place.def --bank-lef $(TOP_BANK_LEF) \
	    --cell-lefs "$(CELL_LEFS)" --bumps $(TOP_BUILD)/3_bumps.csv
