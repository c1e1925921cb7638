TOP_BUILD      ?= build/hb_dce
TOP_TILE_VIEWS ?= build/hb_tile/views
THREADS        ?= 4
PYTHON_EXE     ?= python3
OPENROAD       ?= openroad
KLAYOUT        ?= klayout

TOP_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(name for name in json.load(open("design.json"))["files"] if name.startswith("rtl/")))' 2>/dev/null)
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/hb_tile.lef
TOP_TILE_LIB = $(TOP_TILE_VIEWS)/hb_tile_slow.lib
TOP_TILE_FAST_LIB = $(TOP_TILE_VIEWS)/hb_tile_fast.lib

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/hb_dce/config.mk) WORK_HOME=$(abspath $(TOP_BUILD))/orfs NUM_CORES=$(THREADS) \
    VERILOG_FILES="$(abspath $(TOP_RTL))" HB_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS))
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/hb_dce/base

TOP_COMMON  = flow/hb_dce/load.tcl constraints/hb_dce.sdc $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_PLACED  = $(TOP_BUILD)/3_5_detail_place.odb
TOP_PICTURE = $(TOP_BUILD)/hb_dce_placed.png

# The tile's layout may come from another set of views than the one the
# top was built against, as long as the abstracts agree.
TOP_TILE_GDS ?= $(TOP_TILE_VIEWS)/hb_tile.gds
TOP_CTS     = $(TOP_BUILD)/4_3_hold.odb
TOP_ROUTED  = $(TOP_BUILD)/5_3_fill.odb
TOP_FINAL   = $(TOP_BUILD)/6_final.odb
TOP_GDS     = $(TOP_BUILD)/6_final.gds
TOP_ROUTED_PICTURE = $(TOP_BUILD)/hb_dce_routed.png

.PHONY: top-eco top-gr-repair top-synth top-floorplan top-place top-route-trial top-picture top-early top-clean FORCE
.PHONY: top-cts top-route top-final top-gds top-routed-picture top-timing
.PHONY: top-check top-check-bad

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/3_1_pins.odb
top-place: $(TOP_PLACED)
top-route-trial: $(TOP_BUILD)/4_1_trial_route.odb
top-picture: $(TOP_PICTURE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTED)
top-final: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-routed-picture: $(TOP_ROUTED_PICTURE)

# INPUT HASHES
# A stage reruns only when the content of one of its inputs changes: its
# hash file is rewritten only then, and the stage's result depends on it.
TOP_INPUTS_1_synth          = $(TOP_RTL) constraints/hb_dce.sdc flow/hb_dce/config.mk \
                              $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_INPUTS_2_1_floorplan    = $(TOP_BUILD)/1_synth.v flow/hb_dce/floorplan.tcl $(TOP_COMMON)
TOP_INPUTS_2_2_scan_swap    = $(TOP_BUILD)/2_1_floorplan.odb flow/hb_dce/scan_swap.tcl flow/common/scan_swap.tcl $(TOP_COMMON)
TOP_INPUTS_2_3_taps         = $(TOP_BUILD)/2_2_scan_swap.odb flow/hb_dce/taps.tcl $(TOP_COMMON)
TOP_INPUTS_2_4_pdn          = $(TOP_BUILD)/2_3_taps.odb flow/hb_dce/pdn.tcl $(TOP_COMMON)
TOP_INPUTS_3_1_pins         = $(TOP_BUILD)/2_4_pdn.odb flow/hb_dce/pins.tcl $(TOP_COMMON)
TOP_INPUTS_3_2_global_place = $(TOP_BUILD)/3_1_pins.odb flow/hb_dce/global_place.tcl $(TOP_COMMON)
TOP_INPUTS_3_3_scan_stitch  = $(TOP_BUILD)/3_2_global_place.odb flow/hb_dce/scan_stitch.tcl flow/common/scan_stitch.tcl \
                              $(TOP_COMMON)
TOP_INPUTS_3_4_resize       = $(TOP_BUILD)/3_3_scan_stitch.odb flow/hb_dce/resize.tcl flow/hb_dce/off_tiles.tcl $(TOP_COMMON)
TOP_INPUTS_3_5_detail_place = $(TOP_BUILD)/3_4_resize.odb flow/hb_dce/detail_place.tcl flow/hb_dce/off_tiles.tcl $(TOP_COMMON)
TOP_INPUTS_4_1_trial_route  = $(TOP_PLACED) flow/hb_dce/trial_route.tcl flow/hb_dce/route_over_tiles.tcl $(TOP_COMMON)
TOP_INPUTS_picture          = $(TOP_PLACED) flow/hb_dce/picture.tcl flow/hb_dce/picture.py $(TOP_COMMON)
TOP_INPUTS_4_2_cts          = $(TOP_PLACED) flow/hb_dce/cts.tcl flow/hb_dce/clock_tree.tcl flow/hb_dce/off_tiles.tcl \
                              flow/hb_dce/scan_relink.tcl flow/common/scan_stitch.tcl $(TOP_COMMON)
TOP_INPUTS_4_3_hold         = $(TOP_BUILD)/4_2_cts.odb flow/hb_dce/hold.tcl $(TOP_TILE_FAST_LIB) $(TOP_COMMON)
TOP_INPUTS_5_1_global_route = $(TOP_CTS) flow/hb_dce/global_route.tcl flow/hb_dce/route_over_tiles.tcl \
                              flow/hb_dce/clock_tree.tcl $(TOP_COMMON)
TOP_INPUTS_5_2_detail_route = $(TOP_BUILD)/5_1_gr_repair.odb flow/hb_dce/detail_route.tcl $(TOP_COMMON)
TOP_INPUTS_5_3_fill         = $(TOP_BUILD)/5_2_detail_route.odb flow/hb_dce/fill.tcl $(TOP_COMMON)
TOP_INPUTS_5_3_eco          = $(TOP_BUILD)/5_2_detail_route.odb flow/hb_dce/extract.tcl flow/hb_dce/eco.tcl \
                              flow/hb_dce/route_over_tiles.tcl $(TOP_COMMON)
TOP_INPUTS_6_final          = $(TOP_ROUTED) flow/hb_dce/final.tcl flow/hb_dce/clock_tree.tcl $(TOP_COMMON)
TOP_INPUTS_gds              = $(TOP_FINAL) flow/hb_dce/gds.py $(TOP_TILE_LEF) $(wildcard $(TOP_TILE_GDS))
TOP_INPUTS_routed_picture   = $(TOP_FINAL) flow/hb_dce/picture.py $(TOP_TILE_LEF)

top_built = $(filter $(TOP_BUILD)/% $(TOP_TILE_VIEWS)/%,$(1))

.SECONDEXPANSION:
$(TOP_BUILD)/hash/%.sha1: $$(call top_built,$$(TOP_INPUTS_$$*)) FORCE
	@mkdir -p $(@D)
	@sha1sum $(TOP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/hash/1_synth.sha1
	@test -n "$(TOP_RTL)" || { echo "design.json names no RTL"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs
	@start=$$(date +%s); \
	{ $(TOP_ORFS) clean_synth && $(TOP_ORFS) $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v; } > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/runtime.txt
	cp $(TOP_BUILD)/orfs/reports/asap7/hb_dce/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# OWN STAGES
# A stage fails on its own errors and also on any constraint that matches
# nothing, which OpenSTA reports only as a warning.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@start=$$(date +%s); \
	HB_BUILD=$(TOP_BUILD) HB_TILE_LEF=$(TOP_TILE_LEF) HB_TILE_LIB=$(TOP_TILE_LIB) HB_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) HB_STAGE=$(TOP_STAGE) HB_CORNER=$(TOP_CORNER) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/hb_dce/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/runtime.txt
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TOP_BUILD)/logs/$(2).log
endef

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/hash/2_1_floorplan.sha1
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_scan_swap.odb: $(TOP_BUILD)/hash/2_2_scan_swap.sha1
	$(call top_stage,scan_swap,2_2_scan_swap)

$(TOP_BUILD)/2_3_taps.odb: $(TOP_BUILD)/hash/2_3_taps.sha1
	$(call top_stage,taps,2_3_taps)

$(TOP_BUILD)/2_4_pdn.odb: $(TOP_BUILD)/hash/2_4_pdn.sha1
	$(call top_stage,pdn,2_4_pdn)

$(TOP_BUILD)/3_1_pins.odb: $(TOP_BUILD)/hash/3_1_pins.sha1
	$(call top_stage,pins,3_1_pins)

$(TOP_BUILD)/3_2_global_place.odb: $(TOP_BUILD)/hash/3_2_global_place.sha1
	$(call top_stage,global_place,3_2_global_place)

$(TOP_BUILD)/3_3_scan_stitch.odb: $(TOP_BUILD)/hash/3_3_scan_stitch.sha1
	$(call top_stage,scan_stitch,3_3_scan_stitch)

$(TOP_BUILD)/3_4_resize.odb: $(TOP_BUILD)/hash/3_4_resize.sha1
	$(call top_stage,resize,3_4_resize)

$(TOP_BUILD)/3_5_detail_place.odb: $(TOP_BUILD)/hash/3_5_detail_place.sha1
	$(call top_stage,detail_place,3_5_detail_place)

# FLOORPLAN CHECK
top-check: $(TOP_PLACED)
	CHECK_DB=$(TOP_PLACED) CHECK_RULES=flow/hb_dce/floorplan_rules.tcl \
	    $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# The check must reject a block whose plain channel between u_tile0 and
# u_tile1 is wider than 10 um.
top-check-bad: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/logs
	TOP_BUILD=$(TOP_BUILD) $(OPENROAD) -no_init -no_splash -exit tests/cases/wide_channel.tcl \
	    > $(TOP_BUILD)/logs/check_bad.log 2>&1
	! CHECK_DB=$(TOP_BUILD)/bad_wide_channel.odb CHECK_RULES=flow/hb_dce/floorplan_rules.tcl \
	    $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl >> $(TOP_BUILD)/logs/check_bad.log 2>&1
	grep -q "^FLOORPLAN CHECK FAILED" $(TOP_BUILD)/logs/check_bad.log
	grep -q "^FAIL channels: the plain channel between u_tile0 and u_tile1 is [0-9.]* um, outside 0 to 10.0 um" \
	    $(TOP_BUILD)/logs/check_bad.log
	grep "^FAIL\|FAILED" $(TOP_BUILD)/logs/check_bad.log

# TRIAL GLOBAL ROUTE
$(TOP_BUILD)/4_1_trial_route.odb: $(TOP_BUILD)/hash/4_1_trial_route.sha1
	$(call top_stage,trial_route,4_1_trial_route)

# PICTURE
$(TOP_PICTURE): $(TOP_BUILD)/hash/picture.sha1
	@mkdir -p $(TOP_BUILD)/picture
	$(call top_stage,picture,picture)
	$(KLAYOUT) -b -r flow/hb_dce/picture.py -rd def_file=$(abspath $(TOP_BUILD))/picture/hb_dce_placed.def -rd png_file=$(abspath $@) \
	    -rd width=1000 -rd height=200 \
	    -rd lefs=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(abspath $(TOP_TILE_LEF))

# CLOCK TREE
# The tree and setup repair read SS, hold repair FF, each in a session of
# its own.
$(TOP_BUILD)/4_2_cts.odb: $(TOP_BUILD)/hash/4_2_cts.sha1
	$(call top_stage,cts,4_2_cts)

$(TOP_BUILD)/4_3_hold.odb: $(TOP_BUILD)/hash/4_3_hold.sha1
	$(call top_stage,hold,4_3_hold)

# ROUTING
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/hash/5_1_global_route.sha1
	$(call top_stage,global_route,5_1_global_route)

# Repair on the global routes' wires, then a second full global route
# (gr_repair.tcl). On top-route-13 the first route left 982 slew
# violations, most on the scan enable's tree in the center column, and the
# second 79, with no overflow after either (runs/top_route.rst).
$(TOP_BUILD)/5_1_gr_repair.odb: $(TOP_BUILD)/hash/5_1_gr_repair.sha1
	$(call top_stage,gr_repair,5_1_gr_repair)

$(TOP_BUILD)/5_2_detail_route.odb: $(TOP_BUILD)/hash/5_2_detail_route.sha1
	$(call top_stage,detail_route,5_2_detail_route)

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/hash/5_3_fill.sha1
	$(call top_stage,fill,5_3_fill)

# REPAIR ON THE GLOBAL ROUTES
top-gr-repair: $(TOP_BUILD)/5_1_gr_repair.odb

TOP_INPUTS_5_1_gr_repair = $(TOP_BUILD)/5_1_global_route.odb flow/hb_dce/gr_repair.tcl \
                           flow/hb_dce/route_over_tiles.tcl flow/hb_dce/clock_tree.tcl flow/hb_dce/off_tiles.tcl $(TOP_COMMON)

# ECO ROUND, A TRIAL
# Repair on the extracted wires of the detailed route, then an incremental
# global and detailed route. It is not in the chain to the final stage:
# on top-route-10 its detailed route found 21,414 violations after its
# first round, against 2,318 before it (top-eco-1, runs/top_route.rst).
top-eco: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/hash/5_3_eco.sha1
	$(call top_stage,extract,5_2_extract)
	$(call top_stage,eco,5_3_eco)

# FINAL DATABASE, NETLIST AND PARASITICS
$(TOP_FINAL): $(TOP_BUILD)/hash/6_final.sha1
	$(call top_stage,final,6_final)

$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.def: $(TOP_FINAL)

# GDS
# The tile's GDS is merged from TOP_TILE_GDS when that file exists. Until
# then its cell stays empty, and the log says so. The SRAM inside the tile
# has no layout (its cell is empty in the tile's GDS too).
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(abspath $(TOP_TILE_LEF))
TOP_CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_GDS): $(TOP_BUILD)/hash/gds.sha1
	@mkdir -p $(TOP_BUILD)/logs
	@start=$$(date +%s); \
	if [ -f $(TOP_TILE_GDS) ]; then gds=$(TOP_CELL_GDS),$(abspath $(TOP_TILE_GDS)); empty=fakeram_256x64; \
	else gds=$(TOP_CELL_GDS); empty=hb_tile; echo "No $(TOP_TILE_GDS): hb_tile stays empty in $@."; fi; \
	$(KLAYOUT) -b -r flow/hb_dce/gds.py -rd design=hb_dce -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(abspath $(TOP_BUILD))/6_final.def -rd lefs=$(TOP_LEFS) -rd gds_files=$$gds -rd allow_empty=$$empty \
	    -rd out_file=$(abspath $@) > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/6_gds.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/runtime.txt
	@grep -E '^(Warning|Error):' $(TOP_BUILD)/logs/6_gds.log || true

$(TOP_ROUTED_PICTURE): $(TOP_BUILD)/hash/routed_picture.sha1
	$(KLAYOUT) -b -r flow/hb_dce/picture.py -rd def_file=$(abspath $(TOP_BUILD))/6_final.def -rd png_file=$(abspath $@) \
	    -rd width=1000 -rd height=200 -rd routes=1 -rd lefs=$(TOP_LEFS)

# TIMING AT ONE CORNER
# make top-timing TOP_STAGE=5_1_global_route TOP_CORNER=FF
TOP_STAGE  ?= 6_final
TOP_CORNER ?= SS
top-timing: $(TOP_BUILD)/$(TOP_STAGE).odb
	$(call top_stage,timing,timing_$(TOP_STAGE)_$(TOP_CORNER))

# EARLY SIGN-OFF
top-early: $(TOP_PLACED)
	signoff run signoff/hb_dce.toml --early $(TOP_PLACED) --out build/signoff/hb_dce.early

top-clean:
	rm -rf $(TOP_BUILD)
