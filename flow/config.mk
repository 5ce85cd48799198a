# demod settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/layout.mk
export OPENROAD_EXE = $(PNR_EXE)

export PLATFORM = asap7
export DESIGN_NAME = demod
export DESIGN_NICKNAME = demod

# Synthesis
# The netlist comes from the project's own synthesis step. The flow reads a copy of the constraints,
# so it passes their folder on for the files that they source.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/demod/synth/demod.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941

# Libraries and corners
# The platform sets DONT_USE_CELLS after this file is read, so the list is an override. DFFHQx4 has
# no scan twin, and the RVT cells are loaded only for the port driver that the constraints name.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R
export DONT_USE_CELLS
MACRO_LIBS = $(NLDM_DIR)/fakeram7_64x256.lib $(NLDM_DIR)/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(NLDM_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(NLDM_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(wildcard $(NLDM_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export GDS_ALLOW_EMPTY = fakeram.*

# Layout
include $(PROJECT_ROOT)/flow/pnr.mk
