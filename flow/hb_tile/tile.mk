TILE_BUILD ?= build/hb_tile
THREADS    ?= 6
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

TILE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(name for name in json.load(open("designs/hb_tile.json"))["files"] if name.startswith("rtl/")))' 2>/dev/null)
TILE_VERILOG_FILES ?= $(abspath $(TILE_RTL))

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list is given on make's command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/hb_tile/config.mk WORK_HOME=$(TILE_BUILD)/orfs NUM_CORES=$(THREADS) \
    VERILOG_FILES="$(TILE_VERILOG_FILES)" DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/hb_tile/base

TILE_COMMON  = flow/hb_tile/load.tcl flow/hb_tile/settings.tcl constraints/hb_tile.sdc
TILE_PLACED  = $(TILE_BUILD)/3_3_detail_place.odb
TILE_VIEWS   = $(addprefix $(TILE_BUILD)/views/,hb_tile.lef hb_tile_slow.lib hb_tile_fast.lib hb_tile_typical.lib)

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-check tile-check-bad tile-clean FORCE

tile-synth: $(TILE_BUILD)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_5_pins.odb
tile-place: $(TILE_PLACED) tile-check
tile-views: $(TILE_VIEWS)

# INPUT HASHES
# A stage reruns only when the content of one of its inputs changes: its
# hash file is rewritten only then, and the stage's result depends on it.
TILE_INPUTS_1_synth          = $(TILE_RTL) constraints/hb_tile.sdc flow/hb_tile/config.mk flow/hb_tile/tile.mk
TILE_INPUTS_2_1_floorplan    = $(TILE_BUILD)/1_synth.odb flow/hb_tile/floorplan.tcl $(TILE_COMMON)
TILE_INPUTS_2_2_scan_swap    = $(TILE_BUILD)/2_1_floorplan.odb flow/hb_tile/scan_swap.tcl flow/common/scan_swap.tcl $(TILE_COMMON)
TILE_INPUTS_2_3_taps         = $(TILE_BUILD)/2_2_scan_swap.odb flow/hb_tile/taps.tcl $(TILE_COMMON)
TILE_INPUTS_2_4_power_grid   = $(TILE_BUILD)/2_3_taps.odb flow/hb_tile/power_grid.tcl $(TILE_COMMON)
TILE_INPUTS_2_5_pins         = $(TILE_BUILD)/2_4_power_grid.odb flow/hb_tile/pins.tcl flow/hb_tile/pin_plan.tcl $(TILE_COMMON)
TILE_INPUTS_3_1_global_place = $(TILE_BUILD)/2_5_pins.odb flow/hb_tile/global_place.tcl $(TILE_COMMON)
TILE_INPUTS_3_2_scan_stitch  = $(TILE_BUILD)/3_1_global_place.odb flow/hb_tile/scan_stitch.tcl flow/common/scan_stitch.tcl $(TILE_COMMON)
TILE_INPUTS_3_3_detail_place = $(TILE_BUILD)/3_2_scan_stitch.odb flow/hb_tile/detail_place.tcl flow/common/fanout_tree.tcl $(TILE_COMMON)
TILE_INPUTS_views            = $(TILE_PLACED) flow/hb_tile/views.tcl flow/hb_tile/settings.tcl constraints/hb_tile.sdc

tile_databases = $(filter %.odb,$(1))

.SECONDEXPANSION:
$(TILE_BUILD)/hash/%.sha1: $$(call tile_databases,$$(TILE_INPUTS_$$*)) FORCE
	@mkdir -p $(@D)
	@sha1sum $(TILE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(TILE_BUILD)/1_synth.odb: $(TILE_BUILD)/hash/1_synth.sha1
	@test -n "$(TILE_VERILOG_FILES)" || { echo "designs/hb_tile.json names no RTL"; exit 1; }
	@mkdir -p $(TILE_BUILD)/logs
	@start=$$(date +%s); \
	{ $(TILE_ORFS) clean_synth && $(TILE_ORFS) synth vars; } > $(TILE_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(TILE_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/runtime.txt
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	cp $(TILE_BUILD)/orfs/reports/asap7/hb_tile/base/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_synth.odb $@

# OWN STAGES
# A stage fails on its own errors and also on any constraint that matches
# nothing, which OpenSTA reports only as a warning.
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs
	@start=$$(date +%s); \
	TILE_BUILD=$(TILE_BUILD) THREADS=$(THREADS) $(2) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/hb_tile/$(1).tcl > $(TILE_BUILD)/logs/$(3).log 2>&1 \
	    || { tail -30 $(TILE_BUILD)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/runtime.txt
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TILE_BUILD)/logs/$(3).log
endef

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/hash/2_1_floorplan.sha1
	$(call tile_stage,floorplan,,2_1_floorplan)

$(TILE_BUILD)/2_2_scan_swap.odb: $(TILE_BUILD)/hash/2_2_scan_swap.sha1
	$(call tile_stage,scan_swap,,2_2_scan_swap)

$(TILE_BUILD)/2_3_taps.odb: $(TILE_BUILD)/hash/2_3_taps.sha1
	$(call tile_stage,taps,,2_3_taps)

$(TILE_BUILD)/2_4_power_grid.odb: $(TILE_BUILD)/hash/2_4_power_grid.sha1
	$(call tile_stage,power_grid,,2_4_power_grid)

$(TILE_BUILD)/2_5_pins.odb: $(TILE_BUILD)/hash/2_5_pins.sha1
	$(call tile_stage,pins,,2_5_pins)

$(TILE_BUILD)/3_1_global_place.odb: $(TILE_BUILD)/hash/3_1_global_place.sha1
	$(call tile_stage,global_place,,3_1_global_place)

$(TILE_BUILD)/3_2_scan_stitch.odb: $(TILE_BUILD)/hash/3_2_scan_stitch.sha1
	$(call tile_stage,scan_stitch,,3_2_scan_stitch)

$(TILE_BUILD)/3_3_detail_place.odb: $(TILE_BUILD)/hash/3_3_detail_place.sha1
	$(call tile_stage,detail_place,,3_3_detail_place)

# VIEWS
# Each corner's timing model is written in a session of its own.
$(TILE_VIEWS) &: $(TILE_BUILD)/hash/views.sha1
	$(call tile_stage,views,VIEW_SOURCE=placed VIEW_CORNER=slow,views_slow)
	$(call tile_stage,views,VIEW_SOURCE=placed VIEW_CORNER=fast,views_fast)
	$(call tile_stage,views,VIEW_SOURCE=placed VIEW_CORNER=typical,views_typical)

# FLOORPLAN CHECK
tile-check: $(TILE_PLACED)
	CHECK_DB=$(TILE_PLACED) CHECK_RULES=flow/hb_tile/floorplan_rules.tcl \
	    $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

tile-clean:
	rm -rf $(TILE_BUILD)

# The check must reject a tile whose bank SRAM is turned R90.
tile-check-bad: $(TILE_PLACED)
	TILE_BUILD=$(TILE_BUILD) $(OPENROAD) -no_init -no_splash -exit tests/cases/rotated_sram.tcl \
	    > $(TILE_BUILD)/logs/check_bad.log 2>&1
	! CHECK_DB=$(TILE_BUILD)/bad_rotated_sram.odb CHECK_RULES=flow/hb_tile/floorplan_rules.tcl \
	    $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl >> $(TILE_BUILD)/logs/check_bad.log 2>&1
	grep -q "^FAIL macros: .* is R90, not one of R0 MY" $(TILE_BUILD)/logs/check_bad.log
	grep "^FAIL\|FAILED" $(TILE_BUILD)/logs/check_bad.log

# PICTURE
TILE_PICTURE = $(TILE_BUILD)/hb_tile_placed.png
TILE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
KLAYOUT ?= klayout

.PHONY: tile-picture
tile-picture: $(TILE_PLACED) flow/hb_tile/picture.tcl flow/hb_tile/picture.py
	$(call tile_stage,picture,,picture)
	$(KLAYOUT) -b -r flow/hb_tile/picture.py -rd def_file=$(abspath $(TILE_BUILD))/picture/hb_tile_3_3_detail_place.def \
	    -rd png_file=$(abspath $(TILE_PICTURE)) -rd width=960 -rd height=400 -rd lefs=$(TILE_LEFS)
