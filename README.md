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
core reset acts (49e8829). The block's outline, 835.92 x 163.08 um, is
wider than the 823.824 um frozen with the RTL (`signoff/pending`).

The tile's layout figures below come from tile-route-16, rebuilt from
the power grid stage at 3725c85 in its own checkout with 8 threads and
finished at ffde49d through the via trim stage. The block's come from
top-route-22, built at e4810ff with 7 threads against the global-route
views of tile-route-14's flow (rebuilt from synthesis at dadfe6f); its
GDS was merged again with tile-route-16's, whose LEF is the same as the
one the block was routed against, and the block was signed off with
tile-route-16's hand-off views (`runs/`). Neither level signs off.

- Tile (tile-route-16): SIGNOFF FAIL. The supply grid's via stacks now
  have their M3 and M4 pads on the routing tracks, and the detailed route
  left 3 violations, M4 shorts with stacks' pads, whose three stacks the
  via trim stage takes out. Routing, LVS and DRC are clean: the sign-off
  runs `scripts/metal_space.drc` as an own deck on the whole GDS, beside
  the flow's deck, which misses gaps at short edges and reads 36 of the
  152 windows (`signoff/pending`). Setup -44.0 ps at SS on 226 endpoints,
  hold -1.8 ps at FF on 9, 79 pins over the slew limit at SS in
  `u_reorder`, port skew 0.5 ps over on three registers and one register
  on a far clock leaf; the wire is 3.7% longer than `runs/signoff.csv`
  records.
- Block (top-route-22 with tile-route-16's GDS and views): SIGNOFF FAIL.
  Routing, LVS and DRC are clean: no gap on the whole GDS in the own deck,
  no marker in the flow's deck on 286 of 1,428 windows. Setup -52.5 ps at
  SS on 31 endpoints in the load path, hold met at SS and missed by
  22.7 ps at FF on 500 endpoints, 603 slew misses at SS, VDD drop 2.09%
  against 2%, port skew over on one crossbar response register at SS and
  the phase register at FF; levels fails while the tile does not sign off.
- Flat timing, the SLVT share and the scan shift simulation were not run
  on tile-route-16 and top-route-22; their figures here and in the table
  come from the `make signoff` run at 23d0c6a (tile-route-14 and
  top-route-21). Flat timing on both final netlists and SPEFs (flat-4)
  fails: setup
  -54.8 ps at SS on a scan input into a tile, hold -10.1 ps at SS and
  -27.3 ps at FF, the worst from the crossbars' response registers into
  the tiles' reorder registers (flat timing of top-route-20 with
  tile-route-12: -298.8 ps and -53.9 ps). The SLVT share is 13.6% in the
  tile, 0.7% in the top and 12.2% in the block (limit 25%), and the scan
  shift simulation passes at both levels, as does the four-state reset
  check.

`make signoff` builds the tile to its global route and writes views of it,
then builds the block against those views while the tile is routed in
detail, finished and signed off. The block is then signed off with the
tile's hand-off views and GDS, and the project's own checks run. On the
run at 23d0c6a the tile took 177 minutes to its hand-off views, 155 of them in its
detailed route, and 37 more to its sign-off. The top took 181 minutes to
its final stage, 145 of them in its detailed route, and its sign-off 62.
Side by side at e4810ff, tile-route-15's detailed route took 180 minutes
and top-route-22's 231; tile-route-16's, beside the block's DRC only, 153.

ECO rounds stay in the tree outside the chain and CI, since neither
converged on its last trial and the layout is finished from the detailed
routes. The top's (`make top-eco`, `flow/hb_dce/eco.tcl`) runs at 3f9677a;
on top-route-10 its detailed route found 21,414 violations after one round.
The tile's (`make tile-eco`, then `make tile-handoff
TILE_FINISH_FROM=5_3_eco`; `flow/hb_tile/eco.tcl`) runs at d459743; on
tile-route-12 its route stood at 3,212 violations after ten rounds, where
the detailed route had left 81.

Every miss is listed with its figure in `signoff/pending`. The picture
shows top-route-22's wires on M2 to M7 over the eight tiles, with the
crossbars in the center column.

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
| tile size | about 24,000 cells | 38,695 cells at synthesis, 8,326 flops; 43,264 placed | tile-route-14 (23d0c6a) |
| gate-level runs, routed tile | every bench run passes | 20 of 20 (synthesized and routed netlists, four starts each), so the bench's bounds (at least 5 samples/cycle, a 7-cycle round trip) hold on the routed tile's netlist, simulated without cell delays | signoff gatesim on tile-route-16 (ffde49d); the block's netlists 20 of 20 on top-route-22 with tile-route-16 |
| block outline | strip about 5:1 with channels at most 10 um, fixed at RTL freeze | missed: 835.92 x 163.08 um (5.13:1) against the 823.824 x 163.08 um (5.05:1) frozen at 6a0627e, since the center column was widened from 60.168 to 72.264 um for the router; channels 9.624 um; `make top-check` holds the placed block to its floorplan rules | doc/plan.rst; top-check in `make test` at 0ea1755; `signoff/pending` |
| tile outline | 54% starting utilization | 186.072 x 76.68 um | tile-route-4 (6a0627e) |
| SLVT share | at most 25% of cells | final databases: tile 13.6% (5,883 of 43,264), top 0.7% (286 of 40,533), block 12.2% (47,350 of 386,645) | `make slvt-share` on tile-route-14 and top-route-21 (23d0c6a) |
| core clock at SS, routed tile | 937 ps, no negative slack | WNS -44.0 ps, 226 of 25,540 endpoints miss (TNS -2.29 ns), from `u_reorder/lane_rest[34]` to `u_interp`'s row sums; no ECO round | signoff on tile-route-16 (ffde49d) |
| hold, routed tile | clean at SS, TT and FF | met at SS and TT; WNS -1.8 ps at FF in func and shift (9 endpoints, `u_interp/row_m[5]` to `acc_m[5]`) | signoff on tile-route-16 |
| IR drop, tile | 1% (tile's share of 3%) | 0.88% (6.1 mV, VSS), fed at the supply pins on M5 only, SRAMs at 5 mW (estimate) | signoff on tile-route-16 |
| routing, DRC and LVS, tile | clean | met: routing and LVS clean; DRC clean in the own deck on the whole GDS (every metal gap, `scripts/metal_space.drc`) and in the flow's deck on 36 of 152 windows; the detailed route left 3 M4 shorts with supply via pads, whose stacks the via trim stage takes out | signoff and `make metal-space` on tile-route-16 (ffde49d) |
| top, routed | every target | detailed route with no violation after round 9, fill, GDS with the routed tile merged (the SRAM cell empty); routing, DRC (own deck on the whole GDS, the flow's deck on 286 of 1,428 windows) and LVS clean; sign-off in both modes against tile-route-16's hand-off views: setup -52.5 ps at SS (31 endpoints), hold met at SS, -8.7 ps at TT and -22.7 ps at FF (37 and 500 endpoints), 603 slew misses at SS, port skew 48.6 ps at SS and 67.0 ps at FF; gatesim 20 of 20 on the synthesized and routed netlists | signoff on top-route-22 (e4810ff) with tile-route-16 (ffde49d) |
| IR drop, top | 2% (top's share of 3%) | VDD 2.09% (14.6 mV), VSS within the limit, fed over the M9 pin shapes (estimate) | signoff on top-route-22 with tile-route-16 (`--only power,ir`, after the tile's sign-off) |
| flat timing, SS and FF | clean (`make flat-timing` fails on a negative WNS) | both final netlists with their SPEF: func SS WNS -54.8 ps (TNS -4.26 ns, a scan input into a tile), hold -10.1 ps; func FF WNS +210.5 ps, hold -27.3 ps (crossbar response registers into the tiles' reorder registers); shift hold -10.1 ps at SS and -27.3 ps at FF | flat-4 (top-route-21 with tile-route-14, 23d0c6a) |
| scan shift through every chain | no mismatch | tile: pass, 8,326 registers in one chain; block: pass, 8 chains of 9,105 registers (72,838) through the top and the tiles | `make tile-scan-sim`, `make top-scan-sim` on tile-route-14's and top-route-21's routed netlists (23d0c6a) |
| four-state reset check | no unknown control output | pass, 500 cycles after both resets | `make xcheck` in the make signoff run at 23d0c6a |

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
| `make test` | the checks of every landing (CI), in three lanes side by side: lock, model tests, bench, coverage and mutants at both levels, tile port bench, four-state reset check, the flat timing judgement's bad cases, tile through placement with its floorplan check and early sign-off, top through placement with its floorplan check and early sign-off, SLVT share on the placed databases, and each own check's bad input (the metal spacing check's on generated layouts) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, scan shift simulation, four-state check, SLVT share, metal spacing and flat timing (hours, outside CI) |
| `make tile-handoff` | the tile to GDS and its hand-off views: LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and SDC |
| `make top-place`, `make top-picture` | the top through detailed placement, and its picture |
| `make tile-scan-sim`, `make top-scan-sim`, `make xcheck`, `make flat-timing`, `make slvt-share` | the project's own checks on the final netlists and databases |
| `make metal-space` | every gap of M1 to M9 on each level's whole final GDS against the layer's least spacing in the kit's rule manual (`scripts/metal_space.drc`), where the flow's deck misses some gaps at short edges and reads a share of the windows; the sign-off runs the same script as an own deck (`[decks] own`), one item `own/metal_space/Mn.space` for each layer with a gap |
| `make tile-check`, `make top-check`, `make tile-port-bench` | floorplan checks of the placed tile and block, the tile's own port bench |
| `make bench`, `make model` | the testbench through `signoff`; the Murphi models |

The test command is `make test`.
