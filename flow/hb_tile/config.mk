TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = hb_tile
export DESIGN_NICKNAME = hb_tile
export PLATFORM        = asap7

export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join("$(TILE_ROOT)/" + name for name in json.load(open("$(TILE_ROOT)/designs/hb_tile.json"))["files"] if name.startswith("rtl/")))')
export SDC_FILE       = $(TILE_ROOT)/constraints/hb_tile.sdc

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first so that flops, clock buffers and the port buffer are LVT.
# SLVT is limited to a quarter of the cells and is measured after placement.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 937
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
