export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = chalet_dbc
export DESIGN_NICKNAME = chalet_dbc
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/chalet_dbc_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# SYNTHESIS
# The slow corner sets the mapping. RVT comes first so that flops, ties and
# the minimum buffer are RVT. Logic maps to LVT because the RVT logic cells
# are barred below, and SLVT is left to timing repair after placement.
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export ADDER_MAP_FILE =
export SYNTH_ARGS    = -noabc
export ABC_AREA      = 0
export SYNTH_HIERARCHICAL = 1
# The hook keeps a flattened copy of the RTL as read, for the register names.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_hook.tcl
