# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for the rejector
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = mtr
export DESIGN_NICKNAME = mtr

# Sources
# The macro models under rtl/models are for simulation only. They are left
# out so that synthesis sees the macros as black boxes from the kit's views.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/models/%,$(RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/mtr_func.sdc

# Register arrays
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries
# LVT comes first, so flops and clock buffers are LVT and SLVT is left to
# the critical paths.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
# Carry chains are left to ABC rather than the stock full-adder cells, and
# ABC_AREA selects ABC's script that maps for delay.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1

# Hierarchy
# Large modules keep their names, because placement seeds each unit into
# its region of the floorplan by instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_OPT_HIER     = 1
