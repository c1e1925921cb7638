CHECKS_BUILD ?= build/verif
CHECKS_PYTHON ?= python3

.PHONY: tile-scan-sim top-scan-sim tile-scan-sim-bad xcheck xcheck-bad flat-timing flat-timing-bad flat-timing-judge-bad slvt-share slvt-share-bad checks-placed-views tile-port-bench metal-space metal-space-bad

# SCAN SHIFT SIMULATION
TILE_SCAN_NETLIST ?= build/hb_tile/6_final.v
TOP_SCAN_NETLIST  ?= build/hb_dce/6_final.v
SCAN_SEED         ?= 1
SCAN_TIMEOUT      ?= 7200

tile-scan-sim:
	@mkdir -p $(CHECKS_BUILD)/scan
	set -o pipefail; $(CHECKS_PYTHON) scripts/scan_sim.py --top hb_tile --netlist $(TILE_SCAN_NETLIST) \
	    --out $(CHECKS_BUILD)/scan/hb_tile --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT) \
	    | tee $(CHECKS_BUILD)/scan/hb_tile.log

top-scan-sim:
	@mkdir -p $(CHECKS_BUILD)/scan
	set -o pipefail; $(CHECKS_PYTHON) scripts/scan_sim.py --top hb_dce --netlist $(TOP_SCAN_NETLIST) \
	    --tile-netlist $(TILE_SCAN_NETLIST) --out $(CHECKS_BUILD)/scan/hb_dce --seed $(SCAN_SEED) \
	    --timeout $(SCAN_TIMEOUT) | tee $(CHECKS_BUILD)/scan/hb_dce.log

# The check must reject a tile netlist with one chain link open, both in the
# trace and in the simulation.
SCAN_BAD = $(CHECKS_BUILD)/scan/bad
tile-scan-sim-bad:
	@mkdir -p $(SCAN_BAD)
	$(CHECKS_PYTHON) tests/cases/scan_cut_link.py $(TILE_SCAN_NETLIST) $(SCAN_BAD)/hb_tile_cut.v
	! $(CHECKS_PYTHON) scripts/scan_sim.py --top hb_tile --netlist $(SCAN_BAD)/hb_tile_cut.v \
	    --out $(SCAN_BAD)/hb_tile --timeout $(SCAN_TIMEOUT) > $(SCAN_BAD)/hb_tile.log 2>&1
	grep -q "^SCAN FAIL hb_tile: scan_out breaks at" $(SCAN_BAD)/hb_tile.log
	grep -Eq "^CHAIN 0 .* unknown [1-9]" $(SCAN_BAD)/hb_tile.log
	grep "^SCAN FAIL\|^CHAIN\|^SCAN hb_tile" $(SCAN_BAD)/hb_tile.log

# FOUR-STATE RESET CHECK
XCHECK_RTL := $(shell $(CHECKS_PYTHON) -c 'import json; print(" ".join(name for name in json.load(open("design.json"))["files"] if name.startswith("rtl/")))' 2>/dev/null)
XCHECK_CYCLES ?= 500
XCHECK_BENCH   = tb/xcheck/hb_dce_xcheck_tb.v tb/scan/asap7_clock_gates.v tb/fakeram_256x64.v

# $(1): RTL files, $(2): output folder
define xcheck_run
	@test -n "$(XCHECK_RTL)" || { echo "design.json names no RTL"; exit 1; }
	@mkdir -p $(2)
	iverilog -g2005 -o $(2)/xcheck.vvp -s hb_dce_xcheck_tb $(XCHECK_BENCH) $(1) > $(2)/compile.log 2>&1 \
	    || { cat $(2)/compile.log; exit 1; }
	timeout 600 vvp -n $(2)/xcheck.vvp +cycles=$(XCHECK_CYCLES) > $(2)/xcheck.log 2>&1; \
	    status=$$?; grep "^XCHECK" $(2)/xcheck.log; exit $$status
endef

xcheck:
	$(call xcheck_run,$(XCHECK_RTL),$(CHECKS_BUILD)/xcheck)
	grep -q "^XCHECK PASS $(XCHECK_CYCLES) cycles" $(CHECKS_BUILD)/xcheck/xcheck.log

# The check must reject an RTL copy whose AXI write address register has
# lost its reset.
XCHECK_BAD = $(CHECKS_BUILD)/xcheck_bad
xcheck-bad:
	rm -rf $(XCHECK_BAD)/rtl
	@mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/rtl
	sed -i -f tests/cases/xcheck_unreset_aw_held.sed $(XCHECK_BAD)/rtl/hb_regs.v
	! cmp -s rtl/hb_regs.v $(XCHECK_BAD)/rtl/hb_regs.v
	$(call xcheck_run,$(addprefix $(XCHECK_BAD)/,$(XCHECK_RTL)),$(XCHECK_BAD))
	grep -q "^XCHECK FAIL" $(XCHECK_BAD)/xcheck.log
	grep -q "s_axi_awready\[0\] is x" $(XCHECK_BAD)/xcheck.log

# FLAT TIMING
# One session per mode and corner. make -j2 runs two at a time.
FLAT_TOP_NETLIST  ?= build/hb_dce/6_final.v
FLAT_TILE_NETLIST ?= build/hb_tile/6_final.v
FLAT_TOP_SPEF     ?= build/hb_dce/6_final.spef
FLAT_TILE_SPEF    ?= build/hb_tile/6_final.spef
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast
FLAT_THREADS      ?= 1
FLAT_TIMEOUT      ?= 3600
FLAT_OUT          ?= $(CHECKS_BUILD)/flat
FLAT_STA          ?= sta
FLAT_RUNS          = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_STA=$(FLAT_STA) FLAT_THREADS=$(FLAT_THREADS) FLAT_TIMEOUT=$(FLAT_TIMEOUT)

# Every session runs, also after one has failed, and each prints its verdict.
# A negative setup or hold WNS in any mode and corner fails the check.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	status=0; $(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_RUNS)) || status=1; \
	    for run in $(FLAT_RUNS); do cat $(FLAT_OUT)/$$run/verdict.txt || { echo "FLAT $$run FAIL no verdict"; status=1; }; \
	    done | tee $(FLAT_OUT)/summary.txt; exit $$status

flat-timing-%:
	$(FLAT_ENV) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) scripts/flat_timing.sh $(subst -, ,$*) $(FLAT_OUT)/$*

# The check must fail when the tile SPEF is missing, and when it lacks the
# parasitics of one net.
FLAT_BAD = $(CHECKS_BUILD)/flat_bad
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	ls $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) > /dev/null
	! $(FLAT_ENV) FLAT_TILE_SPEF=$(FLAT_BAD)/missing_tile.spef scripts/flat_timing.sh func slow $(FLAT_BAD)/missing \
	    > $(FLAT_BAD)/missing.log 2>&1
	grep "^FLAT func slow FAIL missing $(FLAT_BAD)/missing_tile.spef" $(FLAT_BAD)/missing.log
	$(CHECKS_PYTHON) tests/cases/spef_drop_net.py $(FLAT_TILE_SPEF) $(FLAT_BAD)/tile_without_net.spef
	! $(FLAT_ENV) FLAT_TILE_SPEF=$(FLAT_BAD)/tile_without_net.spef scripts/flat_timing.sh func slow $(FLAT_BAD)/dropped \
	    > $(FLAT_BAD)/dropped.log 2>&1
	grep -E "^FLAT func slow FAIL 8 unannotated and [0-9]+ partially annotated drivers" $(FLAT_BAD)/dropped.log

# The check must fail on a session with negative hold slack and on one with
# negative setup slack, and pass on one with met slack. A stand-in for sta
# prints each session's figures.
FLAT_JUDGE = $(CHECKS_BUILD)/flat_judge
flat-timing-judge-bad:
	rm -rf $(FLAT_JUDGE)
	@mkdir -p $(FLAT_JUDGE)
	! FLAT_STA=tests/cases/flat_sta_negative_hold.sh scripts/flat_timing.sh func fast $(FLAT_JUDGE)/hold > $(FLAT_JUDGE)/hold.log 2>&1
	grep -x "FLAT func fast FAIL setup WNS 12.5 ps, hold WNS -3.2 ps" $(FLAT_JUDGE)/hold/verdict.txt
	! FLAT_STA=tests/cases/flat_sta_negative_setup.sh scripts/flat_timing.sh shift slow $(FLAT_JUDGE)/setup > $(FLAT_JUDGE)/setup.log 2>&1
	grep -x "FLAT shift slow FAIL setup WNS -0.1 ps, hold WNS 4.0 ps" $(FLAT_JUDGE)/setup/verdict.txt
	FLAT_STA=tests/cases/flat_sta_clean.sh scripts/flat_timing.sh func slow $(FLAT_JUDGE)/clean > $(FLAT_JUDGE)/clean.log 2>&1
	grep -x "FLAT func slow PASS setup WNS 0.0 ps, hold WNS 7.5 ps" $(FLAT_JUDGE)/clean/verdict.txt

# SLVT SHARE
# On the final databases by default. CI runs it on the placed ones.
SLVT_TILE_DB ?= build/hb_tile/6_final.odb
SLVT_TOP_DB  ?= build/hb_dce/6_final.odb
SLVT_OUT      = $(CHECKS_BUILD)/slvt
OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads 1

slvt-share:
	@mkdir -p $(SLVT_OUT)
	set -o pipefail; SLVT_TILE_DB=$(SLVT_TILE_DB) SLVT_TOP_DB=$(SLVT_TOP_DB) \
	    $(OPENROAD_CHECK) scripts/slvt_share.tcl 2>&1 | tee $(SLVT_OUT)/slvt.log
	grep -q "^SLVT PASS" $(SLVT_OUT)/slvt.log

# The check must reject a tile whose logic cells are all swapped to SLVT
# where a twin exists.
slvt-share-bad:
	@mkdir -p $(SLVT_OUT)
	SLVT_BAD_FROM=$(SLVT_TILE_DB) SLVT_BAD_TO=$(SLVT_OUT)/hb_tile_slvt.odb \
	    $(OPENROAD_CHECK) tests/cases/slvt_swap.tcl > $(SLVT_OUT)/swap.log 2>&1 || { cat $(SLVT_OUT)/swap.log; exit 1; }
	! SLVT_TILE_DB=$(SLVT_OUT)/hb_tile_slvt.odb SLVT_TOP_DB=$(SLVT_TOP_DB) \
	    $(OPENROAD_CHECK) scripts/slvt_share.tcl > $(SLVT_OUT)/bad.log 2>&1
	grep -E "^SLVT hb_tile .* cells, [0-9.]+% \(over 25%\)" $(SLVT_OUT)/bad.log
	grep "^SLVT FAIL share over 25.0%" $(SLVT_OUT)/bad.log

# PLACED VIEWS
# Netlists and estimated SPEFs of the placed databases, to run the checks
# before the routed views exist. Their figures are no result.
PLACED_VIEWS = $(CHECKS_BUILD)/placed
checks-placed-views:
	@mkdir -p $(PLACED_VIEWS)
	VIEW_DB=build/hb_tile/3_3_detail_place.odb VIEW_NETLIST=$(PLACED_VIEWS)/hb_tile.v \
	VIEW_SPEF=$(PLACED_VIEWS)/hb_tile_estimated.spef \
	    openroad -no_init -no_splash -exit -threads 1 scripts/placed_views.tcl > $(PLACED_VIEWS)/hb_tile.log 2>&1
	VIEW_DB=build/hb_dce/3_5_detail_place.odb VIEW_LIBS=build/hb_tile/views/hb_tile_typical.lib \
	VIEW_NETLIST=$(PLACED_VIEWS)/hb_dce.v VIEW_SPEF=$(PLACED_VIEWS)/hb_dce_estimated.spef \
	    openroad -no_init -no_splash -exit -threads 1 scripts/placed_views.tcl > $(PLACED_VIEWS)/hb_dce.log 2>&1

# TILE PORT BENCH
# hb_tile alone at its ports, built as the sign-off builds benches. Lines
# that start with "- " are Verilator's closing report, after the verdict.
TILE_PORT_RTL   = $(shell $(CHECKS_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/hb_tile.json"))["files"]))' 2>/dev/null)
TILE_PORT_BENCH = tb/scan/asap7_clock_gates.v tb/fakeram_256x64.v tb/tile/hb_tile_ports_tb.sv
TILE_PORT_TESTS = bank_writes held
TILE_PORT_OUT   = $(CHECKS_BUILD)/tile_port_bench

tile-port-bench:
	@test -n "$(TILE_PORT_RTL)" || { echo "designs/hb_tile.json names no RTL"; exit 1; }
	@mkdir -p $(TILE_PORT_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --build-jobs 4 --top-module hb_tile_ports_tb --Mdir $(TILE_PORT_OUT)/obj \
	    -o bench $(TILE_PORT_BENCH) $(TILE_PORT_RTL) > $(TILE_PORT_OUT)/build.log 2>&1 \
	    || { tail -20 $(TILE_PORT_OUT)/build.log; exit 1; }
	status=0; for test in $(TILE_PORT_TESTS); do \
	    timeout 120 $(TILE_PORT_OUT)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.937 \
	        > $(TILE_PORT_OUT)/$$test.log 2>&1; code=$$?; \
	    verdict=$$(grep -v "^- " $(TILE_PORT_OUT)/$$test.log | tail -n 1); \
	    echo "tile-port-bench $$test: $$verdict (exit $$code)"; \
	    [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# METAL SPACING
# scripts/metal_space.drc on each level's whole GDS. Both levels run, also
# after one has failed, and each prints its verdict.
METAL_SPACE_TILE_GDS ?= build/hb_tile/6_final.gds
METAL_SPACE_TOP_GDS  ?= build/hb_dce/6_final.gds
METAL_SPACE_THREADS  ?= 4
METAL_SPACE_OUT       = $(CHECKS_BUILD)/metal_space
METAL_SPACE = klayout -b -r scripts/metal_space.drc -rd threads=$(METAL_SPACE_THREADS)

metal-space:
	@mkdir -p $(METAL_SPACE_OUT)
	status=0; \
	for level in hb_tile hb_dce; do \
	    gds=$(METAL_SPACE_TILE_GDS); [ $$level = hb_dce ] && gds=$(METAL_SPACE_TOP_GDS); \
	    $(METAL_SPACE) -rd input=$$gds -rd top=$$level -rd report=$(METAL_SPACE_OUT)/$$level.lyrdb \
	        > $(METAL_SPACE_OUT)/$$level.log 2>&1; \
	    grep -E "^(METAL SPACE|  M[0-9])" $(METAL_SPACE_OUT)/$$level.log | sed "s/^/$$level: /"; \
	    grep -q "^METAL SPACE PASS" $(METAL_SPACE_OUT)/$$level.log || { status=1; tail -5 $(METAL_SPACE_OUT)/$$level.log; }; \
	done; exit $$status

# The check must pass on shapes at the least spacing, and fail on an M2 line
# end 15 nm from a wire's side, on two M3 line ends 16 nm apart, and on a
# layout without M5.
METAL_SPACE_CASES = $(CHECKS_BUILD)/metal_space_cases
metal-space-bad:
	rm -rf $(METAL_SPACE_CASES)
	@mkdir -p $(METAL_SPACE_CASES)
	klayout -b -r tests/cases/metal_space_cases.py -rd out=$(METAL_SPACE_CASES)
	$(METAL_SPACE) -rd input=$(METAL_SPACE_CASES)/good.gds -rd report=$(METAL_SPACE_CASES)/good.lyrdb \
	    > $(METAL_SPACE_CASES)/good.log 2>&1
	grep -x "METAL SPACE PASS" $(METAL_SPACE_CASES)/good.log
	$(METAL_SPACE) -rd input=$(METAL_SPACE_CASES)/bad.gds -rd report=$(METAL_SPACE_CASES)/bad.lyrdb \
	    > $(METAL_SPACE_CASES)/bad.log 2>&1
	grep -x "  M2 at (0.209, 2.062) um: 15.0 nm" $(METAL_SPACE_CASES)/bad.log
	grep -x "  M3 at (0.308, 5.009) um: 16.0 nm" $(METAL_SPACE_CASES)/bad.log
	grep -x "METAL SPACE FAIL M2 1, M3 1" $(METAL_SPACE_CASES)/bad.log
	$(METAL_SPACE) -rd input=$(METAL_SPACE_CASES)/no_m5.gds -rd report=$(METAL_SPACE_CASES)/no_m5.lyrdb \
	    > $(METAL_SPACE_CASES)/no_m5.log 2>&1
	grep -x "METAL SPACE FAIL M5 empty" $(METAL_SPACE_CASES)/no_m5.log
