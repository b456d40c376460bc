# LIBRARIES
# The slow corner, LVT first with SLVT beside it, and the SRAM views, which exist at the typical corner only
RDCH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export RDCH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(RDCH_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(RDCH_LIB_DIR)/fakeram7_256x32.lib $(RDCH_LIB_DIR)/fakeram7_128x64.lib
export RDCH_SDC = flow/rdch_flow.sdc

# Synthesis bars the scan flops and clock gates, which the floorplan and the RTL bring in, and DFFHQx4, which has no
# scan twin. Placement frees the first two and keeps the platform's bar on the weakest drives.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export RDCH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# FLOORPLAN
export RDCH_UTILIZATION = 0.53
export RDCH_ASPECT = 1.6
export RDCH_CORE_MARGIN = 1.08

# MACROS
export RDCH_MACRO_HALO = 2
export RDCH_PIN_CHANNEL = 5

# PLACEMENT
export RDCH_DENSITY_MARGIN = 0.2

# ROUTING
export RDCH_MIN_ROUTING_LAYER = M2
export RDCH_MAX_ROUTING_LAYER = M7
