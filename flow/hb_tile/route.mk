TILE_CTS     = $(TILE_BUILD)/4_1_cts.odb
TILE_ROUTED  = $(TILE_BUILD)/5_2_detail_route.odb
TILE_TRIMMED = $(TILE_BUILD)/5_3_via_trim.odb
TILE_ECO     = $(TILE_BUILD)/5_3_eco.odb
TILE_ECO2    = $(TILE_BUILD)/5_4_eco.odb
TILE_FINAL   = $(TILE_BUILD)/6_final.odb
TILE_GDS     = $(TILE_BUILD)/6_final.gds
TILE_HANDOFF = $(addprefix $(TILE_BUILD)/handoff/,hb_tile.lef hb_tile_slow.lib hb_tile_fast.lib hb_tile_typical.lib \
    hb_tile.gds hb_tile.v hb_tile.spef hb_tile.sdc)

TILE_VIEWS_ROUTED = $(addprefix $(TILE_BUILD)/views_routed/,hb_tile.lef hb_tile_slow.lib hb_tile_fast.lib hb_tile_typical.lib)
TILE_VIEWS_GR     = $(addprefix $(TILE_BUILD)/views_global_route/,hb_tile.lef hb_tile_slow.lib hb_tile_fast.lib hb_tile_typical.lib)

.PHONY: tile-cts tile-route tile-via-trim tile-eco tile-eco2 tile-final tile-gds tile-handoff tile-views-routed tile-views-global-route

tile-cts: $(TILE_CTS)
tile-route: $(TILE_ROUTED)
tile-via-trim: $(TILE_TRIMMED)
tile-eco: $(TILE_ECO)
tile-eco2: $(TILE_ECO2)
tile-final: $(TILE_FINAL)
tile-gds: $(TILE_GDS)
tile-handoff: $(TILE_HANDOFF)
tile-views-routed: $(TILE_VIEWS_ROUTED)
tile-views-global-route: $(TILE_VIEWS_GR)

# INPUT HASHES
TILE_INPUTS_4_1_cts          = $(TILE_PLACED) flow/hb_tile/cts.tcl flow/common/fanout_tree.tcl flow/common/scan_stitch.tcl \
                               flow/common/clock_balance.tcl \
                               $(TILE_COMMON)
TILE_INPUTS_5_1_global_route = $(TILE_CTS) flow/hb_tile/global_route.tcl $(TILE_COMMON)
TILE_INPUTS_5_2_detail_route = $(TILE_BUILD)/5_1_global_route.odb flow/hb_tile/detail_route.tcl $(TILE_COMMON)
TILE_INPUTS_5_3_via_trim     = $(TILE_ROUTED) flow/hb_tile/via_trim.tcl $(TILE_COMMON)
TILE_INPUTS_5_3_eco          = $(TILE_ROUTED) flow/hb_tile/eco.tcl flow/hb_tile/extract.tcl flow/common/clock_balance.tcl $(TILE_COMMON)
TILE_INPUTS_5_4_eco          = $(TILE_ECO) flow/hb_tile/eco.tcl flow/hb_tile/extract.tcl flow/common/clock_balance.tcl $(TILE_COMMON)
# The final stage starts from the detailed route with the supply via
# stacks at its last violations taken out (via_trim.tcl). The ECO round
# stays a step of its own (make tile-eco, then TILE_FINISH_FROM=5_3_eco, or
# a second one with make tile-eco2 and TILE_FINISH_FROM=5_4_eco): on
# tile-route-12 its route had 3,212 violations after ten rounds, where the
# detailed route had left 81 (runs/tile_route.rst).
TILE_FINISH_FROM ?= 5_3_via_trim
TILE_INPUTS_6_final          = $(TILE_BUILD)/$(TILE_FINISH_FROM).odb flow/hb_tile/finish.tcl $(TILE_COMMON)
TILE_INPUTS_views_gr         = $(TILE_BUILD)/5_1_global_route.odb flow/hb_tile/views.tcl flow/hb_tile/settings.tcl constraints/hb_tile.sdc
TILE_INPUTS_views_routed     = $(TILE_ROUTED) flow/hb_tile/views.tcl flow/hb_tile/settings.tcl constraints/hb_tile.sdc
TILE_INPUTS_handoff          = $(TILE_FINAL) flow/hb_tile/views.tcl flow/hb_tile/settings.tcl constraints/hb_tile.sdc

# CLOCK TREE AND ROUTING
$(TILE_CTS): $(TILE_BUILD)/hash/4_1_cts.sha1
	$(call tile_stage,cts,,4_1_cts)

$(TILE_BUILD)/5_1_global_route.odb: $(TILE_BUILD)/hash/5_1_global_route.sha1
	$(call tile_stage,global_route,,5_1_global_route)

$(TILE_ROUTED): $(TILE_BUILD)/hash/5_2_detail_route.sha1
	$(call tile_stage,detail_route,,5_2_detail_route)

# SUPPLY VIA STACKS AT THE ROUTER'S LAST VIOLATIONS
$(TILE_TRIMMED): $(TILE_BUILD)/hash/5_3_via_trim.sha1
	$(call tile_stage,via_trim,,5_3_via_trim)

# ECO ON THE ROUTED DATABASE
# Extraction runs in a session of its own (extract.tcl). A second round
# starts from the first one's result.
$(TILE_ECO): $(TILE_BUILD)/hash/5_3_eco.sha1
	$(call tile_stage,extract,EXTRACT_STAGE=5_2_detail_route,5_3_extract)
	$(call tile_stage,eco,ECO_FROM=5_2_detail_route ECO_TO=5_3_eco,5_3_eco)

$(TILE_ECO2): $(TILE_BUILD)/hash/5_4_eco.sha1
	$(call tile_stage,extract,EXTRACT_STAGE=5_3_eco,5_4_extract)
	$(call tile_stage,eco,ECO_FROM=5_3_eco ECO_TO=5_4_eco STAGE_LOG=$(TILE_BUILD)/logs/5_4_eco.log,5_4_eco)

$(TILE_FINAL): $(TILE_BUILD)/hash/6_final.sha1
	$(call tile_stage,finish,FINISH_FROM=$(TILE_FINISH_FROM),6_final)

# GDS
# The platform flow streams the DEF that finish.tcl left in its results
# folder and merges the cell layouts. The SRAM has no layout, which the
# platform allows.
$(TILE_GDS): $(TILE_FINAL)
	@start=$$(date +%s); \
	$(TILE_ORFS) do-gds > $(TILE_BUILD)/logs/6_gds.log 2>&1 \
	    || { tail -30 $(TILE_BUILD)/logs/6_gds.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/runtime.txt
	cp $(TILE_ORFS_RESULTS)/6_final.gds $@

# VIEWS OF THE GLOBAL ROUTE
# The top's tree is balanced to the tile's latency, which these views give
# on the global routes about two hours before the detailed route ends.
$(TILE_VIEWS_GR) &: $(TILE_BUILD)/hash/views_gr.sha1
	$(call tile_stage,views,VIEW_SOURCE=global_route VIEW_CORNER=slow,views_gr_slow)
	$(call tile_stage,views,VIEW_SOURCE=global_route VIEW_CORNER=fast,views_gr_fast)
	$(call tile_stage,views,VIEW_SOURCE=global_route VIEW_CORNER=typical,views_gr_typical)

# VIEWS OF THE ROUTED TILE
# Written from the detailed route and its extracted wires, so that the top
# can be placed and its tree balanced to the routed tile's latency before
# the tile's ECO round and fill; pins and outline are those of the hand-off.
$(TILE_VIEWS_ROUTED) &: $(TILE_BUILD)/hash/views_routed.sha1
	$(call tile_stage,views,VIEW_SOURCE=routed VIEW_CORNER=slow,views_routed_slow)
	$(call tile_stage,views,VIEW_SOURCE=routed VIEW_CORNER=fast,views_routed_fast)
	$(call tile_stage,views,VIEW_SOURCE=routed VIEW_CORNER=typical,views_routed_typical)

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, from the
# routed database and its extracted parasitics.
$(TILE_HANDOFF) &: $(TILE_BUILD)/hash/handoff.sha1 $(TILE_GDS)
	$(call tile_stage,views,VIEW_SOURCE=final VIEW_CORNER=slow,handoff_slow)
	$(call tile_stage,views,VIEW_SOURCE=final VIEW_CORNER=fast,handoff_fast)
	$(call tile_stage,views,VIEW_SOURCE=final VIEW_CORNER=typical,handoff_typical)
	cp $(TILE_GDS) $(TILE_BUILD)/handoff/hb_tile.gds
	cp $(TILE_BUILD)/6_final.v $(TILE_BUILD)/handoff/hb_tile.v
	cp $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/handoff/hb_tile.spef
	cp constraints/hb_tile.sdc $(TILE_BUILD)/handoff/hb_tile.sdc

# PICTURE OF THE ROUTED TILE
TILE_ROUTED_PICTURE = $(TILE_BUILD)/hb_tile_routed.png

.PHONY: tile-routed-picture
tile-routed-picture: $(TILE_FINAL) flow/hb_tile/picture.tcl flow/hb_tile/picture.py
	$(call tile_stage,picture,PICTURE_STAGE=6_final,picture_routed)
	$(KLAYOUT) -b -r flow/hb_tile/picture.py -rd def_file=$(abspath $(TILE_BUILD))/picture/hb_tile_6_final.def \
	    -rd png_file=$(abspath $(TILE_ROUTED_PICTURE)) -rd width=960 -rd height=400 -rd lefs=$(TILE_LEFS) -rd routed=1
