# Tool commands and their options, shared by the bank and the top.
# Every rule of the flow runs from the root of the checkout.

THREADS := 8

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it names the folder of the installed flow and its kits)
endif

# synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT)
SYNTH_REF      = $(SYNTH) ref --lib "$(1)" --remove-port scan_out

# place and route, and the OpenROAD scripts of flow/
PNR           := laypnr
PNR_RUN        = $(PNR) -no_init -no_splash -threads $(THREADS) -log $(1).log -exit

# equivalence
EQUIV         := eqcheck

# simulation
SIM           := poppy

# pictures of a DEF, with the Qt platform that needs no display
PICTURE        = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# a DEF read into a database of the sign-off command's own format
OPENROAD_RUN   = openroad -no_init -no_splash -log $(1).log -exit

# GDS merge, by KLayout's Python module
STREAM        := python3 flow/common/stream.py

# sign-off
SIGNOFF       := signoff
SIGNOFF_SDC_DIR := /opt/signoff

# kit views
KIT           := $(FLOW_HOME)/platforms/asap7
KIT_LIB       := $(KIT)/lib/NLDM
KIT_LEF       := $(KIT)/lef
TECH_LEF      := $(KIT_LEF)/asap7_tech_1x_201209.lef
KIT_RC        := $(KIT)/setRC.tcl
KIT_TRACKS    := $(KIT)/openRoad/make_tracks.tcl
KIT_LAYERS    := $(KIT)/KLayout/asap7.lyt
KIT_GDS       := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
                 $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds

# transistor netlists and models of the cells, for the decap figures
KIT_SPICE     = $(if $(PDK_ROOT),$(PDK_ROOT)/asap7,$(error PDK_ROOT is not set; it names the folder of the installed process kits))
KIT_CDL       = $(KIT_SPICE)/netlist/asap7sc7p5t_28_L.cdl $(KIT_SPICE)/netlist/asap7sc7p5t_28_SL.cdl
KIT_MODELS    = $(KIT_SPICE)/models

# slow-corner cells by threshold flavour: L (LVT), SL (SLVT), R (RVT)
kit_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
LIBS_SS       := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LIBS_FF       := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
LIBS_TT       := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
CELL_LEFS     := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

# Cells that synthesis and repair never choose. The xp sizes crowd the
# pins, DFFHQx4 and the low-active flops have no scan twin, and scan
# flops, clock gates and latches come only from the flow or the RTL.
# SLVT is kept to the logic gates, which holds its share under a third.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                 *_ASAP7_75t_R \
                 DFF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL \
                 HB*_ASAP7_75t_SL TIE*_ASAP7_75t_SL

# After the scan swap, repair may resize the high-active scan flops.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL* SDF*_ASAP7_75t_SL
