# DESIGN
export DESIGN_NAME = rdch
export DESIGN_NICKNAME = rdch
export PLATFORM = asap7
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/rdch_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# DONT_USE_CELLS comes from SYNTH_DONT_USE in flow/stages.mk on make's command line, because the platform
# overwrites it here
