# Honeybee-DCE

Honeybee-DCE is the deformable-convolution sampler of one NPU core. For every
output pixel and 3x3 kernel tap it reads a learned offset and modulation
scalar, interpolates the eight INT8 channels of the input tile bilinearly at
the shifted position, scales the result and hands a 64-bit sample to the
matrix engine. It is built in ASAP7 for 1.067 GHz (937 ps) at SS 0.63 V
100 C as eight copies of one hardened tile (`hb_tile`, with an offset SRAM
and two input-tile banks of fakeram_256x64 each) around a top level
(`hb_dce`) that holds four bank crossbars, the load path and the AXI4-Lite
registers.

![Routed block](runs/hb_dce_routed.png)

The design is **not signed off**. The RTL is frozen (commit 6a0627e, see
`doc/plan.rst`), and so are the tile's pins (`flow/hb_tile/pin_plan.tcl`)
and outline (`flow/hb_tile/settings.tcl`). Four changes came after the
freeze, each with its reason in `doc/plan.rst`: the load path takes beats on
registered state alone (21bceac), it drops an offset beat beyond a run's
need that transferred as the run ended (451d555), the tile keeps a bank
beat that lands while its load buffer holds two needed offset beats in a
spare entry (49e8829, with its lane selected behind the register since
10b2eda), and the register block drops a START performed once the internal
core reset acts (49e8829). The sign-off figures below come from RTL before
49e8829. The current RTL has been placed at both levels in the landing
checks. A `make signoff` run from a clean clone took its tile to GDS,
hand-off views and sign-off (tile-route-12: SIGNOFF FAIL, setup -36.9 ps at
SS, hold -8.2 ps at FF, 81 router violations in one place of `u_reorder`,
one register on a cloned clock gate; its ECO round did not converge and
was left out), and its top against the tile's global-route views through
ten rounds of detailed routing to 38 router violations and its final stage
(top-route-20, with the top changes of 74848bb). Against the hand-off
views, the sign-off command's timing groups read setup -26.9 ps at SS and
hold -40.7 ps at FF into the tiles' `xrsp_data` inputs, and flat timing
on both final netlists reads setup -298.8 ps and hold -52.0 ps at SS: the
top's register tree, balanced on estimated wires, reaches its registers
some 160 ps earlier once extracted. The top's full sign-off has not run on
this RTL.

Both levels have been taken to GDS once and the sign-off command has run on
each in both modes: the tile on tile-route-10 and, after one ECO round on
its routed database, on tile-route-10-eco (setup -24.8 ps at SS, 3 router
markers), the block on top-route-6 (10 rounds; setup -207.6 ps at SS,
468 router markers, IR drop over its share, against tile-route-10). Flat
timing has run on both final netlists (flat-2), and since e0f7ef4 it fails
on a negative WNS, which flat-2 has. The top's later runs
(`runs/top_route.rst`) moved the load path out of the center column's
fence and kept repair buffers off the tiles, and top-route-13 routes
globally with no overflow in six minutes and, after repair on the global
routes and a second route (in the chain since abfe747), reads setup
+13.2 ps, hold -6.2 ps at SS and 79 slew misses. Its detailed route had
2,124 violations after five rounds (top-route-10: 4,767 after five, 2,318
after eleven), all in the center column and most within 20 um of its west
edge, beside the inner tile's crossbar pins. Against the tile's
global-route views, top-route-20 (74848bb: the center column's fence
55 um either side of the middle channel, the registers 25 ps ahead of the
tiles at SS, scan chains linked again by clock leaf) repairs hold at FF
with 5,068 buffers to +9.5 ps, where top-route-18 stopped at its buffer
budget (7,360) with -9.5 ps, and reads setup +10.7 ps after the repair on
its global routes, with one hold miss at SS (-30.7 ps, `axi_phase` into
the divider's phase register). A hold repair at SS on the first global
routes mended it on gr-repair-5 (+19.4 ps, d459743's repair stage), and was
taken out of the chain again, so that top-route-20's detailed route, built
without it, stays the chain's result; after four rounds that route had
540 violations (top-route-6: 2,072).

An ECO round on the extracted wires of the routed top (`make top-eco`,
`flow/hb_dce/eco.tcl`) stays in the tree outside the chain and CI. It ran
at 3f9677a on top-route-10, and its detailed route found 21,414 violations
after one round (top-eco-1). The tile's ECO round (`make tile-eco`, then
`make tile-handoff TILE_FINISH_FROM=5_3_eco`; `flow/hb_tile/eco.tcl`) left
the chain at 918189c. It runs at d459743: on tile-route-12 its route stood
at 3,212 violations after ten rounds, where the detailed route had left 81,
and it was stopped; on tile-route-10 (c3f070b) it had taken setup from
-48.5 to -24.8 ps.

Every miss is listed with its figure in `signoff/pending`. `make signoff`
builds the tile to its global route and writes views of it, then builds the
block against those views while the tile's detailed route and hand-off
views run, signs off both levels (the block with the hand-off
views and GDS) and runs the project's own checks. It has not yet run to its
end: its longest stage is the top's detailed route (302 minutes for ten
rounds at 7 threads on top-route-6, and at 4 threads beside the tile's
stages), and a stop ends the stage that is running while finished stages
are kept. The picture shows top-route-6's wires on M2
to M7 over the eight tiles, with the crossbars in the center column.

## Targets and results

Figures come from the run and commit named in each row; the runs are
described in `runs/`. The SRAM has a typical-only timing model, so every
timing figure here is an estimate.

| target | specification | result | run (commit) |
|---|---|---|---|
| sustained rate, 40/50/10 mix | at least 5 samples/cycle | 5.29 on RTL (model: 5.60 steady, 5.34 whole run) | bench `test=workload`, RTL of 10b2eda (bench at 0ea1755) |
| read round trip, no contention | at most 8 cycles | 7 on RTL, every tile and bank | bench `test=latency`, RTL of 10b2eda (bench at 0ea1755) |
| all-fractional rate | bank bound 4 | 2.945 on RTL (model: 3.08) | bench `test=all_fractional`, RTL of 10b2eda (bench at 0ea1755) |
| coverage | 90% lines and branches | hb_dce 100% and 99.75% (405 of 406: the tile's spare entry path, which the top never drives); hb_tile 100% and 100% with the tile port bench (99.6% with the block bench alone) | signoff coverage at 0ea1755 |
| mutants caught | 26 of 30, 14 of 20 in control | hb_dce 93% and 85%, hb_tile 97% and 80% | signoff mutants at 0ea1755 |
| tile size | about 24,000 cells | 38,061 cells at synthesis, 8,069 flops; 42,632 placed | tile-route-4 (6a0627e) |
| gate-level runs, routed tile | every bench run passes | 20 of 20 (synthesized and routed netlists, four starts each), so the bench's bounds (at least 5 samples/cycle, a 7-cycle round trip) hold on the routed tile's netlist, simulated without cell delays | signoff gatesim on tile-route-4, tile-route-9 and tile-route-12 |
| block outline | strip about 5:1 with channels at most 10 um, fixed at RTL freeze | missed: 835.92 x 163.08 um (5.13:1) against the 823.824 x 163.08 um (5.05:1) frozen at 6a0627e, since the center column was widened from 60.168 to 72.264 um for the router; channels 9.624 um; `make top-check` holds the placed block to its floorplan rules | doc/plan.rst; top-check in `make test` at 0ea1755; `signoff/pending` |
| tile outline | 54% starting utilization | 186.072 x 76.68 um | tile-route-4 (6a0627e) |
| SLVT share | at most 25% of cells | placed: tile 13.7% (5,537 of 40,316), top 0.0% (2 of 31,264), block 12.5% (44,298 of 353,792); final tile of tile-route-12 13.2% (5,731 of 43,367 cells other than taps, fillers and decaps, a count outside `make slvt-share`, which needs the top's final database too) | `make slvt-share` in `make test` at 0ea1755; tile-route-4 read 13.7% routed |
| core clock at SS, routed tile | 937 ps, no negative slack | WNS -36.9 ps, 523 of 25,542 endpoints miss (TNS -6.36 ns), no ECO round; tile-route-10-eco (RTL before 49e8829, one ECO round): -24.8 ps | signoff on tile-route-12 (3fed4ed scripts); tile-route-10-eco (c3f070b scripts) |
| hold, routed tile | clean at SS, TT and FF | WNS -8.2 ps at FF in func and shift, 2 endpoints (a scan link into the load buffer) | signoff on tile-route-12 |
| IR drop, tile | 1% (tile's share of 3%) | 0.86% (6.0 mV) on VSS, 0.55% on VDD, fed at the supply pins on M5 only, SRAMs at 5 mW (estimate) | signoff on tile-route-12; tile-route-9, -10 and -10-eco read 0.88% |
| routing, DRC and LVS, tile | clean | 81 router violations (37 shorts in the routing check), 24 deck markers (M4 bends and spacing), 16 LVS shorts, all at x = 133 to 147 um, y = 40 to 55 um in `u_reorder` | signoff on tile-route-12 |
| top, routed | every target | detailed route of 10 rounds with 468 router markers, fill, GDS with the routed tile merged (the SRAM cell empty); sign-off in both modes: setup -207.6 ps at SS (s_axi_araddr to the read data), hold -65.2 ps at FF, 458 slew misses, port-register skew 59.7 ps, 39 LVS shorts; gatesim 20 of 20 on the synthesized and routed netlists. Routed again with the stage saved before extraction (6 rounds): 82 DRC markers in the windows drawn where there were 34,966, no wire missing from the GDS, 71 LVS shorts at 1,337 router markers. Built against the tile's hand-off views and routed in 11 rounds (2,318 router markers): setup -128.65 ps at SS on 51 endpoints of the load path, hold -44.4 ps at SS and -67.1 ps at FF, 531 slew misses, port skew over only on the phase register (timing groups only) | top-route-6 (c3f070b), sign-off configuration of 05d6e64; top-route-6b (21b77b0's stage); top-route-10 (f120eaf scripts, 30fe0f6's global route), configuration of 6423971 |
| IR drop, top | 2% (top's share of 3%) | VSS 45.6%, VDD 4.16% (estimate); the VSS rails on the middle channel's edges had no via to M5, fixed in b2691a7's grid, which is not routed yet | signoff on top-route-6 |
| flat timing, SS and FF | clean (`make flat-timing` fails on a negative WNS since e0f7ef4) | both final netlists with their SPEF: func SS WNS -207.6 ps (TNS -19.34 ns), hold -55.0 ps; func FF WNS +29.0 ps, hold -86.8 ps; shift hold -55.0 ps at SS and -69.1 ps at FF | flat-2, shift from flat-3 (top-route-6 with tile-route-10) |
| scan shift through every chain | no mismatch | tile: pass, 8,069 registers on tile-route-9's routed netlist; top: pass, 8 chains of 8,780 or 8,781 registers (70,244) on top-route-6's routed netlist with tile-route-10's | `make tile-scan-sim`, `make top-scan-sim` |
| four-state reset check | no unknown control output | pass, 500 cycles after both resets | `make xcheck` at 0ea1755 |

Open items are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking block testbench (Verilator), scan shift bench, four-state reset bench |
| `model/` | bit-exact reference model, throughput model, Murphi protocol models |
| `tests/cases/` | cases generated by `model/gen_cases.py`, and bad inputs of the project's own checks |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages per level, floorplan check |
| `scripts/` | landing checks, `make signoff`, scan shift simulation, flat timing |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification (`interface.rst`), plan, integration notes, microarchitecture, model, design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, OpenSTA (`sta`),
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model`
only, the Debian package `rumur`. `build/` is a scratch folder that `make`
fills.

## Use

| command | what it does |
|---|---|
| `make test` | the checks of every landing (CI), in three lanes side by side: lock, model tests, bench, coverage and mutants at both levels, tile port bench, four-state reset check, the flat timing judgement's bad cases, tile through placement with its floorplan check and early sign-off, top through placement with its floorplan check and early sign-off, SLVT share on the placed databases, and each own check's bad input |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, scan shift simulation, four-state check, SLVT share and flat timing (hours, outside CI) |
| `make tile-handoff` | the tile to GDS and its hand-off views: LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and SDC |
| `make top-place`, `make top-picture` | the top through detailed placement, and its picture |
| `make tile-scan-sim`, `make top-scan-sim`, `make xcheck`, `make flat-timing`, `make slvt-share` | the project's own checks on the final netlists and databases |
| `make tile-check`, `make top-check`, `make tile-port-bench` | floorplan checks of the placed tile and block, the tile's own port bench |
| `make bench`, `make model` | the testbench through `signoff`; the Murphi models |

The test command is `make test`.
