# LIBRARIES
# The slow and fast corners, LVT first with SLVT beside it, and the SRAM views, which exist at the typical corner only
# and stand in at both
RDCH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
rdch_corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(RDCH_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(RDCH_LIB_DIR)/fakeram7_256x32.lib $(RDCH_LIB_DIR)/fakeram7_128x64.lib
export RDCH_LIBS = $(call rdch_corner_libs,SS)
export RDCH_FAST_LIBS = $(call rdch_corner_libs,FF)
# The RVT twins of the LVT groups, which Vt recovery swaps in. Not exported: see RVT_ENV in the Makefile.
rdch_rvt_libs = $(foreach lib,$(1),$(if $(findstring _LVT_,$(notdir $(lib))),$(subst _LVT_,_RVT_,$(lib))))
RDCH_RVT_LIBS = $(call rdch_rvt_libs,$(RDCH_LIBS))
RDCH_RVT_FAST_LIBS = $(call rdch_rvt_libs,$(RDCH_FAST_LIBS))
export RDCH_SDC = flow/rdch_flow.sdc

# Synthesis bars the scan flops and clock gates, which the floorplan and the RTL bring in, and DFFHQx4, which has no
# scan twin. Placement frees the first two and keeps the platform's bar on the weakest drives.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export RDCH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# FLOORPLAN
export RDCH_UTILIZATION = 0.53
export RDCH_ASPECT = 1.6
export RDCH_CORE_MARGIN = 1.08
# The outline frozen with the RTL: the die that the floorplan derived at 53% from the netlist of the freeze (EQ_TAPS =
# 8, run signoff-2). The floorplan keeps it, so that later netlists do not move it, and reports the outline that 53%
# would give the netlist at hand beside it.
export RDCH_DIE_WIDTH = 179.28
export RDCH_DIE_HEIGHT = 112.86

# MACROS
export RDCH_MACRO_HALO = 2
export RDCH_PIN_CHANNEL = 5

# PLACEMENT
export RDCH_DENSITY_MARGIN = 0.2

# CLOCK TREE AND REPAIR
# Hold inside a block reads a few ps worse in the top's flat timing than alone, so the block keeps 10 ps. Setup read
# 58 ps worse at global route than after the tree, so the tree's repair keeps 15 ps in hand.
export RDCH_HOLD_MARGIN = 10
export RDCH_SETUP_MARGIN = 15

# ROUTING
export RDCH_MIN_ROUTING_LAYER = M2
export RDCH_MAX_ROUTING_LAYER = M7
