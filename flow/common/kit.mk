# ============================================================================
# kit.mk
# ASAP7 libraries, LEF and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Kit files (ASAP7, SS corner for synthesis)
# ----------------------------------------------------------------------------
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(KIT_DIR)/lib/NLDM
KIT_LEF   := $(KIT_DIR)/lef

# Threshold flavours, the first gives flops and clock buffers
VT_LIST   := L R SL
vt_tag     = $(if $(filter SL,$(1)),SLVT,$(1)VT)

kit_libs   = $(foreach vt,$(VT_LIST),\
               $(KIT_LIB)/asap7sc7p5t_SEQ_$(call vt_tag,$(vt))_$(1)_nldm_220123.lib \
               $(KIT_LIB)/asap7sc7p5t_INVBUF_$(call vt_tag,$(vt))_$(1)_nldm_220122.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_AO_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_OA_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz)

SS_LIBS   := $(call kit_libs,SS)
TT_LIBS   := $(call kit_libs,TT)
FF_LIBS   := $(call kit_libs,FF)
TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,$(VT_LIST),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_TECH  := $(KIT_DIR)/KLayout/asap7.lyt

# Small drive cells crowd the pins, scan flops come only from the scan swap,
# and every plain flop is DFFHQNx1 so that SDFHx1 replaces it one to one.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* \
             DFFL* DHL* DLL*

# The RVT fast library gives these XOR cells other arc groups than the slow
# one, so a session with both corners drops their fast arcs. They are barred
# so that hold is repaired on timed paths at the fast corner.
DONT_USE  += XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# The flop with asynchronous set and reset has no scan twin. The tile has no
# use for it, and only the top's reset synchronisers take it.
ASYNC_FLOPS := DFFASRHQN*
