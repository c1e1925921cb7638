HB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = hb_dce
export DESIGN_NICKNAME = hb_dce
export PLATFORM        = asap7

# The tile's RTL is read too, and yosys takes hb_tile from its Liberty view.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(HB_ROOT)/" + name for name in json.load(open("$(HB_ROOT)/design.json"))["files"] if name.startswith("rtl/")))')
export SDC_FILE      = $(HB_ROOT)/constraints/hb_dce.sdc

# TILE VIEWS
HB_TILE_VIEWS ?= $(HB_ROOT)/build/hb_tile/views
export ADDITIONAL_LEFS = $(HB_TILE_VIEWS)/hb_tile.lef
export ADDITIONAL_LIBS = $(HB_TILE_VIEWS)/hb_tile_slow.lib

# SYNTHESIS
export CORNER                  = WC
export ASAP7_USE_VT            = LVT
export ABC_CLOCK_PERIOD_IN_PS  = 937
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map gives HAxp5 and FAx1, which are weak and which repair
# may not resize. ABC builds the adders from ordinary gates instead.
export ADDER_MAP_FILE =

# DFFHQx4 has no scan twin, so yosys must map to DFFHQNx1 and its kind.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS
