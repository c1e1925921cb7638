Top clock tree and routing
==========================

top-route-1 took ``hb_dce`` from the placed database of the 184.68 x 76.68 um
tile (die 818.64 x 163.08 um) through clock tree and global routing. Its
detailed routing had not finished its first round when this record was
written. The tile was read from its placed views (LEF and Liberty, no GDS),
so every figure below rests on a tile with ideal clocks inside.

M6 over the tiles
-----------------

The global router halves the capacity of the layer just above a macro's
highest obstruction over the whole macro, to leave room for vias down to
pins inside it. We measured that rule on one tile in an open die, with an
obstruction on one layer at a time: an obstruction on M2, M3, M4 or M5 took
half of M3, M4, M5 or M6 over the tile, and one on M6 all of M7. The tile's
abstract obstructs M1 to M5 over its whole area, so M6 lost half its tracks
over every tile, although the tile's pins all lie on its edges and nothing
of the tile reaches M6. The power grid has no part in it. A LEF edited
after the floorplan changes nothing either, since every stage takes the
tile's master from its database.

The trial and final global routes now route over the tiles with a copy of
the tile's master that has no M5 obstruction, and with a routing blockage on
M5 over each tile in its place (``flow/hb_dce/route_over_tiles.tcl``). The
tiles go back to ``hb_tile`` right after the route; incremental routing and
the detailed router see the real master.

Both trial routes below ran on the same placed database with the settings
of ``trial_route.tcl`` (signals on M2 to M7, 10% adjustment on M6 and M7,
five rounds of rip-up), the first without the change. The router's
resources on M6, original and derated::

    before   M6  Horizontal  1935952  1528448  21.05%
    after    M6  Horizontal  3642264  3231854  11.27%

.. list-table:: Trial global route, overflow per layer
   :header-rows: 1

   * - layer
     - before
     - after
   * - M2
     - 1,625
     - 14
   * - M3
     - 7
     - 10
   * - M4
     - 3,114
     - 30
   * - M5
     - 23
     - 93
   * - M6
     - 71,599
     - 52
   * - M7
     - 98
     - 220
   * - total
     - 76,466
     - 419

Over an end tile, which no net crosses, the router's grid showed 6 of 9 M6
tracks per cell in use before the change and 1 of 9 after it. The inner
tiles carry 410 to 485 M6 nets each against 1,198 tracks. What is left
after the change lies in and beside the middle channel over the inner
tiles (x = 260 to 300 um and 500 to 560 um), at most 3 over capacity in one
cell.

Clock tree
----------

The tile's placed view gives core_clk a clock tree path of 0 to 608 ps at
SS and a pin load of 979 fF: its clock and gate nets are still unbuffered.
Its latency is therefore not allowed for (an allowance of 0 ps), and the
tree is built so that the tiles' pins and the top's registers meet.

``flow/hb_dce/cts.tcl`` builds the tree in this order:

- The tree builder (``clock_tree_synthesis``) balances the top's registers
  and the clock gates below them. The tiles' pins are left open, since the
  builder clusters a 1 pF pin with registers and slows them all. The axi_clk
  gate's output is left open too, since the builder copies a gate whose
  registers stand in two groups (60 at the west edge, 26 in the center
  column) and a copy would carry core_clk instead of axi_clk.
- A root buffer at the port keeps that tree apart. The tiles get a trunk of
  five buffers along the middle channel to the center column, a branch of
  four buffers each way to the outer tiles' pins, and a BUFx24 driver beside
  each tile's pin.
- Delay buffers ahead of the inner tiles' drivers (28) and ahead of the
  register tree (20) bring all of them to the latest outer tile.
- The two axi_clk groups get a buffer each, the center one 9 delay buffers,
  and the gate takes its clock from the branch beside it through 9 more.

.. list-table:: Clock tree at SS, placement parasitics
   :header-rows: 1

   * - sinks
     - late arrival (ps)
   * - tile pins
     - 832.1 to 856.3 (skew 24.3)
   * - core_clk registers
     - mean 869 (848 to 1,004)
   * - axi_clk registers
     - mean 846

A driver needs about 400 ps at SS to switch a placed tile's 1 pF pin, and
the whole tree is as deep as that. The tiles and the registers share only
the port, so the 5% derates apply to nearly all of that depth on every
path between a tile and the top. Hold repair at FF (``hold.tcl``) started
from -168.8 ps and stopped at its budget of 20% more cells, after 7,810
buffers, with 3,219 endpoints found and -68.6 ps left (crossbar responses
into u_tile6). A routed tile's pin is the input of its own tree, so with
its views the tree comes out far shallower, and ``cts.tcl`` then allows for
the tile's tree with the mean of its clock tree path arcs.

Routing
-------

The global route of the tree-built top (``global_route.tcl``, adjustments
of 0.15 on M2 to M5 and 0.05 on M6 and M7, three rounds of rip-up) still
ended with overflow, now with the clock tree and 7,810 hold buffers on
board::

    M2   606116   288864   47.66%   4 / 0 / 188
    M4   593660   317231   53.44%   3 / 0 / 156
    M6  3231854   825138   25.53%   3 / 0 / 310
    M7  3227016   399932   12.39%   0 / 3 / 296
    Total        9002885  2310607   25.67%  10 / 9 / 1058

A round of rip-up takes over a minute here. Ten rounds at the same
adjustments came to 561 (M6 163, M7 90, M5 107), and fifty would have
taken the better part of an hour, so the detailed router gets what is left.
Repair on the global routes (``repair_design`` then ``repair_timing``) made
no progress in ten minutes and is left out of the stage for now.

.. list-table:: Timing, SS unless stated
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placed (ideal clocks)
     - -1.1
     - -1.1
     - not measured
   * - clock tree, setup repaired
     - -50.2
     - -91.7
     - -235.0
   * - hold repaired (FF)
     - not measured
     - not measured
     - -68.6 (FF, TNS -18,465)
   * - global route
     - -107.2
     - -2,792.3
     - -50.5

Detailed routing (``detail_route.tcl``) takes about ten minutes for pin
access and track assignment and over half an hour for its first round on
this database, which had some 20,000 violations at 30%. It runs that round
only. top-route-1's detailed route was stopped 11 minutes into that round,
so there is no routed top yet.

Not run or not checked
----------------------

- The global route still overflows (1,058), so the target of none is not
  met. The trial route's 419 left after the M6 change lie in and beside
  the middle channel over the inner tiles and are real.
- Repair on global routes and all but the first round of detailed routing
  are left out, for their run time.
- Hold at FF was repaired on placement parasitics only, and stopped at its
  buffer budget.
- The tile's GDS does not exist yet, so nothing is merged for it and its
  cell is empty in the top's GDS.
- There is no routed database, GDS or final netlist of the top, so the
  full sign-off run (``signoff/hb_dce.toml``) and the top's scan shift
  simulation on a routed netlist were not run. The top's early sign-off
  runs in CI on its placed database.
- Every figure comes from the placed tile's views. The tree is to be built
  again from the routed tile's views, whose clock pin and clock tree path
  are those of a built tree.

top-route-2: the top against the 186.072 um tile
------------------------------------------------

top-route-2 (783ecba's top scripts) rebuilt ``hb_dce`` from synthesis on
the 823.824 x 163.08 um die, against the views of the routed trial tile
tile-route-4 (``TOP_TILE_VIEWS`` = that run's ``handoff`` folder: its LEF,
and Liberty written from extracted parasitics, one corner a session). The
tile's pins and abstract are those of every later tile, since the outline
and the pin script have not changed; its timing is not the final tile's.

Clock tree. The tile view's clock tree path gives an allowance of about
385 ps, so the tiles' pins are now reached at 478 to 502 ps (skew 23 ps)
against the top registers' 873 ps, where top-route-1 had to drive a placed
tile's 1 pF pin. Setup after the tree +5.0 ps; hold at FF -182.4 ps, which
hold repair (``hold.tcl``, FF alone) took to -0.6 ps with 7,167 buffers.

Global route. Thirty rounds were allowed; the overflow was gone after
twelve (11.8 minutes for the stage)::

    M2   611227   272101   44.52%
    M3   763803   237503   31.09%
    M4   595282   296064   49.74%
    M5   574382   189186   32.94%
    M6  3251947   802849   24.69%
    M7  3247548   421358   12.97%
    Total        9044189  2219061   24.54%   overflow 0

Setup on the global routes is -46.7 ps (TNS -0.92 ns), hold -29.4 ps.

Detailed route, 6 threads: violations after each round::

    round          0       1       2      3      4      5      6      7
    violations  37,363  17,463  16,450  5,161  2,969  2,013  1,470  1,218

The first round took 27 minutes, later ones 6 to 18. Rounds 8 to 16::

    round          8     9    10    11    12    13    14    15    16
    violations   919   759   367   304   216   196   196   185   161

Rounds 10 to 16 took about 6.5 minutes each with under two threads busy.
The run was stopped in round 17 (218 violations at 90% of it), for two
reasons: at that rate the 64 rounds would have taken another five hours,
and the tile's pins had moved in the meantime (tile-route-7 placed them
again after its SRAMs moved; ``tile_route.rst``), so its routes no longer
end on the tile's pins. Nothing of it was saved.

What it showed: the top's global route clears with thirty rounds allowed,
and its detailed route comes down to a few hundred violations in ten
rounds. The top is to be routed once against frozen tile pins.

top-route-3 was started from synthesis against tile-route-7's views from
its clock tree stage (``VIEW_SOURCE=cts``), whose pins are those of the
new tile.

top-route-3: the top against tile-route-7's pins
------------------------------------------------

top-route-3 (783ecba's top scripts) took ``hb_dce`` from synthesis through
global route against tile-route-7's views from its clock tree stage.

- Clock tree: the tiles' pins at 474 to 496 ps (skew 22 ps) against the top
  registers' 834 ps at SS, placement parasitics; setup -13.6 ps after the
  tree, hold -201.4 ps at FF.
- Hold repair at FF stopped at its budget after 7,857 buffers with
  -107.9 ps (TNS -5.30 ns) left. The tile view taken from the clock tree
  stage has a clock tree path of a tile that was not routed yet.
- Global route: overflow gone after 18 rounds (21 minutes for the stage),
  1,438,750 um of wire, M4 51.6%, M6 25.4%, M7 13.7%. Setup -114.9 ps on
  the global routes (``s_axi_araddr`` to the AXI read data register, TNS
  -2.44 ns), hold -193.2 ps; the tiles' pins now arrive at 532 to 581 ps
  (skew 48 ps).

Its detailed route was not started: it would have outlasted this record,
and the tile's pins are to be frozen before the top is routed again.

top-route-4: the top against the frozen tile pins
-------------------------------------------------

top-route-4 (6d006c3's top scripts, 6 threads) takes ``hb_dce`` from
synthesis against tile-route-8's views from its detailed route
(``VIEW_SOURCE=routed``: Liberty per corner in sessions of their own, on
wires extracted from the 12-round route; ``TOP_TILE_VIEWS`` =
that run's ``views_routed``). Those pins are the frozen ones of
``flow/hb_tile/pin_plan.tcl``.

- Clock tree: the tile view's clock path is 169 to 238 ps at SS (385 ps in
  the view from the tile's clock tree stage), so the allowance is 204 ps.
  The tiles' pins are reached at 469.0 to 487.7 ps (skew 18.8 ps, mean
  476.6 ps) against the core_clk registers' 686.9 ps. Setup -6.9 ps after
  the tree, hold -213.8 ps at FF.
- Hold repair at FF: -157.0 ps before, +7.7 ps after, with 4,488 buffers
  (top-route-3, against the view from the tile's clock tree stage, stopped
  at its budget after 7,857 with -107.9 ps left). Area 120,068 um2, 89% of
  the core including the tiles.
- Global route: overflow gone after 24 rounds (38 minutes for the
  stage, with other runs beside it), 1,374,050 um of wire, M2 44.6%, M4
  48.1%, M6 24.6%, M7 13.3%. Setup -118.7 ps on the global routes (TNS
  -1.64 ns), all from ``s_axi_araddr`` to the AXI read data registers,
  whose input is launched on the clock tree's 716.7 ps and captured at
  623 ps; hold +15.6 ps.

Detailed route. The first start (6 threads, 20 rounds) was stopped after
two rounds, since beside the tile's routes it would have ended after this
record; a second start (7 threads, ``DRT_END_ITER=7``) repeated round 0
exactly (34,328 violations) and ran rounds 0 to 7 in 130 minutes::

    round          0       1       2      3      4      5      6      7
    violations  34,328  14,420  13,764  3,904  1,851  1,258  1,013    886

Fill took 15 s. The final stage (extraction, 56 s) read setup -135.7 ps
at SS (TNS -4.73 ns) and hold -17.1 ps. Its make rule then failed on its
own check for unmatched names: the SPEF reader did not find the eight
``scan_out[N]_buffer`` cells (58 warnings). ``scan_stitch.tcl`` names each
chain's output buffer after its port, and the fill stage renames it apart
from the port's net; the bracket inside the new name is what the reader
misses. This is open. The database, netlist, DEF and SPEF of the final
stage were written before the failing check, and the top's GDS was
streamed from them (``make top-gds``, the tile's cell left empty since the
routed tile views that top-route-4 was built against carry no GDS).

Sign-off of top-route-4 (``signoff run signoff/hb_dce.toml -D
top_build=build/top_r4/hb_dce -D tile_views=build/tile_r9/hb_tile/handoff``,
10 cores, about 30 minutes): SIGNOFF FAIL. 16 groups pass, among them
bench, coverage, equivalence, rtl, mutants, placement, grid, macros and
sdc. Failed, as read from its log:

- gatesim: every bench test fails on the synthesized and the final
  netlist, first at cycle 45: ``IN_SIZE`` reads 0x00000008 after power-on,
  where 0x003f003f is expected. Not yet traced.
- structure: 20 constant outputs (``s_axi_rdata``, ``s_axi_bresp``) and 19
  unread inputs (``s_axi_wdata``) not listed under ``[[allow]]``;
  crossings: ``core_rst_n`` and ``axi_rst_n`` match no crossing entry.
- lvs and drc: the top's GDS leaves the tile cell empty, so the cells
  differ and no connection was traced; 7 wires of the database are
  missing from the GDS.
- routing: 27,886 lines in the router's violation list, most of them
  corner spacing on M2 to M5, after the 8 rounds.
- parasitics: 16 nets with no or partial parasitics (open routes).
- slack (tile views of tile-route-9, against which the top was not
  built): setup -332.4 ps at SS (214 endpoints, ``u_tile3/ld_ready`` to
  the load path's clock gate), hold -143.4 ps at SS and -140.5 ps at FF
  (1,612 and 2,460 endpoints, into the tiles' inputs).
- electrical: 378 pins over the slew limit at SS (worst 592 ps); clocks:
  ``u_clock_div2/phase_sample`` 155 ps from the mean port-register arrival
  at SS.
- power, ir and record also failed; levels is open.

Gate-level runs and the sign-off configuration
----------------------------------------------

The gate-level failure was traced on a fresh synthesis of the top. The
synthesized ``hb_regs`` alone, simulated in Icarus beside its RTL with the
kit's cell models, read ``IN_SIZE`` correctly, and so did the whole
synthesized top under a short Icarus bench. The project's bench under
Verilator failed the same way with cell models written by Yosys from the
Liberty files. A trace showed the AXI read address at the block's pins
never changing: the bench class writes the inputs through a virtual
interface, and Verilator does not always re-evaluate the netlist's
continuous assignments after such a write. The RTL's processes were
evaluated anyway, so the RTL bench passed.

The bench now drives the block from module variables, copied from the
interface 1 ps after each falling edge (``tb/hb_dce_tb.sv``). All ten runs
then passed on the synthesized netlist in ``signoff run --only gatesim``,
and the RTL bench gave the same figures as before (5.272 samples per
cycle, a 7-cycle round trip).

On the placed top (``signoff run --only structure,crossings`` with the
placed database standing in for the final one), the structure check also
found ``s_axi_wstrb[3]`` unread. The reserved read-data and response bits
and the reserved write-data and strobe bits are now listed under
``[[allow]]``. Shift mode is not searched for crossings, so the shift-mode
entry for the resets matched nothing and failed. It was removed, and both
checks then passed.

top-route-5: the top against the tile's global-route views
----------------------------------------------------------

top-route-5 (d511926's scripts, 6 threads) took ``hb_dce`` from synthesis
against a rebuilt tile-route-9's views from its global route
(``TOP_TILE_VIEWS`` = that build's ``views_global_route``). Their clock
tree path on ``core_clk`` is 279.6 to 361.3 ps at SS, against 169 to 238 ps
in tile-route-8's views from extracted wires, and tile-route-9's sign-off
had found hold misses of -143 ps into the tiles' inputs with top-route-4
balanced to the smaller figure.

- Clock tree: allowance 320.5 ps. The tiles' pins are reached at 474 to
  495 ps (mean 483 ps) against the core_clk registers' 810 ps. Setup
  -15.65 ps after the tree.
- Hold repair at FF: -175.8 ps before, +7.8 ps after, with 5,338 buffers.
- Global route: the thirty rounds of rip-up ran out with an overflow of 8
  (M5 4, M7 4), 98 minutes for the stage beside other runs; 1,398,533 um of
  wire, M2 43.9%, M4 50.2%. Setup -102.0 ps (TNS -0.68 ns), hold +0.38 ps.

The worst path on the global routes ran from the divider's phase register
``u_clock_div2/phase_sample`` (at x = 19 um, beside the ``axi_phase`` pin,
clocked at 1,032 ps) through 340 um of buffers to the enable of the
divider's clock gate at x = 363 um (clocked at 464.6 ps): -81.7 ps. The
next were ``s_axi_araddr`` to the read data registers, -20 to -64 ps. The
phase register is also the 'clocks' miss of top-route-4's sign-off, 155 ps
from the port registers' mean. Three causes were read from the reports:

- The placer puts the gate among the center column's 26 axi_clk registers,
  far from the phase register that drives its enable.
- The tree builder leaves the phase register, the only core_clk register
  at the west edge, some 220 ps after the others.
- ``cts.tcl`` balanced the two axi_clk groups by delaying the center group
  only. With the gate in the center the west group came out early, and
  every AXI input path, budgeted from the axi_clk mean, lost the
  difference (about 94 ps on top-route-4).

``cts.tcl`` now moves the gate to the phase register before the tree,
with the inverter and buffers of its enable path (the inverter also feeds
the run control's ``phase`` in the center column, a path with the whole
period). It carries the gate's output to the far group with a repeater
every 80 um, delays whichever group is early, and brings the phase
register's clock pin to the core_clk registers' mean as it does the
gate's. top-route-5's detailed
route was stopped in its first round when the machine was shut down, and
nothing of the run was kept.

top-route-6: the gate beside its phase register
-----------------------------------------------

top-route-6 (c3f070b, 6 threads to global route, 7 for the detailed
route) took ``hb_dce`` from synthesis against tile-route-10's views from
its global route.

- Clock tree: the gate and four cells of its enable path were moved to
  the phase register. The phase register's clock pin went onto an early
  net with 22 delay buffers (790.4 ps against 800.3 ps), the gate's with 5,
  and the axi_clk registers came to 818.6 ps against the core_clk
  registers' 815.9 ps. The tiles' pins are reached at 472.0 to 494.9 ps.
  Setup after the tree +13.7 ps (top-route-5: -15.7 ps).
- Hold repair at FF: -70.4 ps before, +7.6 ps after, with 6,271 buffers.
- Global route: thirty rounds of rip-up (81 minutes) left an overflow of 6
  (M4 2, M5 2, M6 1, M7 1); 1,400,084 um of wire. Setup -214.3 ps (TNS
  -2.12 ns), hold -24.1 ps.

The gate's enable path is gone from the worst paths. All of them now run
from ``s_axi_araddr`` to the read-data registers::

    s_axi_araddr[6] (in)                          1824.3
    u_regs/wire23448/Y (BUFx12f_ASAP7_75t_L)      2080.7   x = 205 um
    u_regs/_0728_/Y (OR4x1_ASAP7_75t_L)           2360.0   x = 299 um
    u_regs/_0732_/Y (OR3x4_ASAP7_75t_L)           2502.8   x = 371 um
    u_regs/wire23203/Y (BUFx16f_ASAP7_75t_L)      2758.2   x = 108 um
    u_regs/s_axi_rdata[18]$_SDFFE_PP0P_/D         2889.2   x = 14 um
    slack (VIOLATED)                              -214.3

The placer had split ``u_regs`` in two, 332 cells at the west end and 293
in the center column, because its configuration and command registers
feed the run control there. The read-data decoder went with them, so
every AXI read crossed the strip twice. The register block, the AXI reset
synchronizer and the clock divider are now fenced into the west end of
the middle channel (``global_place.tcl``, 8f68898).

The detailed route was started on this database anyway (10 rounds), to
take the top to GDS and flat timing once on routed wires, since the fix
changes placement and needs a full rebuild.

top-route-7: the register block fenced at the west edge
-------------------------------------------------------

top-route-7 (8f68898, 2 threads, beside the others) is top-route-6 with
the AXI fence. 547 cells are fenced, and all 86 axi_clk registers are now
in one group at the west end, so the repeaters to a center group are not
built. After the tree, on estimated wires:

    ====================================  ===========  ===========
    after the tree                        top-route-6  top-route-7
    ====================================  ===========  ===========
    setup WNS                             +13.7 ps     +11.4 ps
    worst s_axi_araddr to read data       +23.1 ps     +325.3 ps
    axi_clk registers against core_clk    818.6/815.9  841.1/849.0
    ====================================  ===========  ===========

The worst axi_clk path is now the round-trip monitor in the run control
to the read data, +295.3 ps.

Global route of top-route-7 (96 minutes at 2 threads): overflow 28 after
thirty rounds (M7 16, M5 10, M3 1, M6 1), against top-route-6's 6. Setup
-119.0 ps (TNS -2.60 ns), hold -30.1 ps. The AXI paths keep their margin
on the global routes (``s_axi_araddr`` to read data +276.5 ps, the worst
axi_clk path +200.6 ps). The worst paths are now ``u_tile3``'s
``ld_ready`` to the load path's clock gates and lane registers (-119.0 to
-89.6 ps), the class that top-route-4's sign-off found at -332.4 ps. The
tiles' pins are reached at 590.1 to 620.8 ps on the global routes against
the core_clk registers' 910.4 ps, some 110 ps later than the tree stage
estimated. Its detailed route has not been run.

top-route-6: detailed route, GDS and sign-off
---------------------------------------------

The detailed route of top-route-6 (c3f070b, 7 threads, ``DRT_END_ITER=10``,
302 minutes beside the tile's runs) ended with 468 violations::

    round          0       1       2      3      4      5      6    7    8    9   10
    violations  36,011  15,488  14,398  4,145  2,072  1,337  1,042  872  788  711  468

Fill took 45 s. The final stage read setup -202.5 ps at SS (TNS -8.28 ns)
and hold -50.6 ps, and its make rule failed on the name check: the SPEF
reader missed the 11 delay buffers on the AXI clock gate's pin (46
warnings), whose names carried the gate's path twice, since the gate sits
in a kept module. Later runs name them from a plain label (3b25f66). The
database, netlist, DEF and SPEF were written before the check.

The GDS was streamed from that DEF with tile-route-10's hand-off GDS merged
into the tile cell (``flow/hb_dce/gds.py`` called as in ``top.mk``, 43 s;
``make top-gds`` would have placed the top again with the later
``global_place.tcl``). Only the SRAM cell is left empty.

Sign-off (``signoff run signoff/hb_dce.toml -D top_build=build/hb_dce -D
tile_views=build/hb_tile/handoff -j 8``, the tile views of tile-route-10)
passed lock, size, design, structure, crossings, placement, grid, equiv,
bench, rtl, parasitics, corners, coverage, power, macros, gatesim (20 of
20 on the synthesized and final netlists), exceptions, constrained, sdc and
mutants. It failed:

    ==========  =========================================================
    group       first lines of the report
    ==========  =========================================================
    slack       setup -207.6 ps at SS, s_axi_araddr[6] to the read data
                (210 of 16,117 endpoints, -8.15 ns); hold -55.0 ps at SS,
                -65.2 ps at FF (1,671 endpoints, smp_ready into the
                tiles); scan_out[0] output hold -30.6 ps at FF
    electrical  458 pins over the 320 ps slew limit at SS, worst 529 ps
                (place17738/A)
    clocks      port-register skew 59.7 ps at SS against 46.85 ps (268 of
                289 port registers), 93.5 ps at FF (the divider's phase
                register)
    ir          VSS 45.6% (319 mV at u_xbar1, x = 301 um, y = 85.32 um),
                VDD 4.16% (29.1 mV at x = 383 um, y = 58 um), against 2%
    routing     28,003 lines in the router check's list, mostly corner
                spacing on M2 to M5
    lvs         39 shorts at those markers; 6 database wires missing from
                the GDS (M2, x = 396 to 430 um)
    ==========  =========================================================

The IR figures have two causes, read from the voltage maps and the grid:

- The middle channel's VSS rails at y = 77.76 and 85.32 um, the rows next
  to the tiles, had no via to M5. The M5 stripes stop at the tiles' grid
  halo of four rows, and pdngen trimmed them to the last rail inside it, so
  these two rails drew their current along M1 and M2 from the center column
  and the west end, some 250 um away.
- In the center column a net's M8 straps, one per tile patch row, stand
  25.56 um apart, so the 0.12 um M5 stripes carry a row's current up to
  12.8 um.

``pdn.tcl`` (b2691a7) now uses a halo of three rows and adds a VDD and VSS
strap pair in each gap between a tile row's patch straps. A static analysis
of the placed top with OpenROAD's own power-grid analysis (the kit's
default activity, so its absolute figures mean nothing) compared the two
grids on the same netlist: the edge rails' worst voltage at x = 250 to
330 um fell from 0.876 V to 0.009 V, level with the inner rails, and the
median drop in the center column fell by 60% on VSS and 55% on VDD. The new
grid has not been routed yet.

Flat timing of top-route-6 (``make flat-timing`` with both final netlists
and SPEF files, 8 to 13 minutes a session, flat-2):

    =====  ======  ============  ==========  ===========
    mode   corner  setup WNS     setup TNS   hold WNS
    =====  ======  ============  ==========  ===========
    func   SS      -207.6 ps     -19.34 ns   -55.0 ps
    func   FF      +29.0 ps      0           -86.8 ps
    shift  SS      +507.3 ps     0           -449.9 ps
    shift  FF      +648.2 ps     0           -330.7 ps
    =====  ======  ============  ==========  ===========

Every driver with a load had parasitics. The worst func paths are those of
the sign-off run. The func FF hold misses run from the crossbars' response
registers into the tiles' reorder registers (-60 to -65 ps) and from the
AXI registers to ``scan_out`` (-86.8 ps). The shift figures do not match
the sign-off command's shift timing of the same top (hold -55.0 ps at SS):
in the flat session the axi_clk registers are clocked at 204.9 ps at SS,
where the core_clk registers the scan outputs are timed against stand at
778 ps, and the generated clock's source latency through the divider's
gate appears to be missing. The same is seen without the tiles: OpenROAD
on top-route-6's final database with the shift SDC reports for axi_clk a
source latency of 0 ps on the rising edge and 420.7 to 487.5 ps on the
falling edge (``report_clock_latency``), so the generated clock of the
shift SDC, not the flat netlist, loses the rising path through the gate.
The flat shift figures of flat-2 are recorded but not used.

The cause is sta's own: an ICG whose SE pin is held at 1 by case analysis
passes no rising edge, and the shift SDC holds ``scan_en`` at 1. The flat
script now moves the case value in shift mode from the ``scan_en`` port to
the SE pins of the scan flops (70,244 pins), which leaves the 1,421 gates'
SE pins free, so the clock passes every gate. flat-3 reran both shift
sessions on flat-2's inputs:

    =====  ======  ============  ============  ============
    mode   corner  setup WNS     hold, flat-2  hold, flat-3
    =====  ======  ============  ============  ============
    shift  SS      +507.3 ps     -449.9 ps     -55.0 ps
    shift  FF      +648.2 ps     -330.7 ps     -69.1 ps
    =====  ======  ============  ============  ============

The SS figure now equals the sign-off command's shift hold on the same top.
The worst FF path is the output hold of ``scan_out[0]``, whose chain ends
on an axi_clk register (-69.1 ps, where the sign-off command read -30.6 ps
in func mode), followed by scan-chain hops from the crossbars' response
registers into the AXI read-data registers (-26.7 ps).

top-route-8: top-route-7 again, to decide on a detailed route
--------------------------------------------------------------

top-route-8 (3b25f66's top scripts, the clock-delay buffers named from a
plain label, 6 threads) took top-route-7's placement through the tree and
global route, to be routed in detail beside the sign-off of top-route-6.

- Clock tree: the gate's clock pin at 730.7 ps against a target of
  731.3 ps, the axi_clk registers at 841.1 ps against the core_clk
  registers' 849.0 ps; the tiles' pins at 472.2 to 493.6 ps.
- Hold repair at FF: -83.3 ps before, +9.1 ps after, with 5,702 buffers.
- Global route (118 minutes): overflow 95 after thirty rounds (M7 61,
  M5 29), 1,426,070 um of wire. Setup -166.7 ps (TNS -4.00 ns), hold
  -18.0 ps. The tiles' pins now arrive at 538.9 to 635.9 ps (skew 97 ps).

Every path under -100 ps runs from a tile's ``ld_ready`` to the load
path's clock gates (skid -166.7, east -147.4, west -144.3 ps) and to the
lane and valid registers behind them (-138 to -145 ps), now from the
westmost tile, ``u_tile0``, whose pin is the latest::

    u_tile0/core_clk                         635.9
    u_tile0/ld_ready (hb_tile)              1149.2
    u_load_path/place22843/Y (5 buffers)    1449.0
    u_load_path/u_skid_gate/u_icg/ENA       1685.0   required 1518.4

With the same scripts and placement as top-route-7, the global route at
6 threads came out with more overflow (95 against 28 at 2 threads). The
detailed route was not started: the run is neither free of overflow nor
near its timing, and top-route-6 already gives the first routed top.

top-route-9: the new grid, and the load path on a later clock
-------------------------------------------------------------

top-route-9 takes b2691a7's grid, placed against tile-route-10's
global-route views at 4 threads, through the tree (6 threads) with a
change to ``cts.tcl``: the load path's three clock gates, and its 24
lane and valid registers as one group, move to a later clock by half the
difference between the slack of the paths that they launch and of those
that they capture, by at most 150 ps. The paths from the tiles'
``ld_ready`` already missed at the tree stage, by 20.9 to 100.5 ps, while
the registers behind them launched with 194.9 to 274.7 ps to spare:

    ==============================  =========  ========  ========
    after the tree (estimated)      capture    launch    moved by
    ==============================  =========  ========  ========
    east gate, enable               -72.5 ps   218.5 ps  145.5 ps
    west gate, enable               -64.0 ps   194.9 ps  129.5 ps
    skid gate, enable               -100.5 ps  274.7 ps  150.0 ps
    lane and valid registers        -20.9 ps   241.5 ps  131.2 ps
    ==============================  =========  ========  ========

After the move and setup repair the enables meet with +42.5 ps (skid) and
+69.4 ps (west), and the tree stage's worst setup slack is +11.4 ps. The
first start of the stage failed twice on the script itself (a register
named without its suffix, and an instance found by its unescaped name);
both are fixed.

Hold repair at FF: -122.6 ps before, -0.2 ps after, with 7,703 buffers
(top-route-8: 5,702). Global route (6 threads, 108 minutes): overflow 71
after thirty rounds (M7 42, M5 21, M3 4, M4 3, M6 1), against top-route-8's
95 at the same thread count, so the denser M8 straps of the new grid did
not add overflow. Setup -144.1 ps (TNS -6.25 ns), hold -42.4 ps:

    ===================================  ============  ============
    worst setup on the global routes     top-route-8   top-route-9
    ===================================  ============  ============
    ld_ready to the skid gate            -166.7 ps     -110.5 ps
    east_data to u_tile3/ld_data         not listed    -144.1 ps
    TNS                                  -4.00 ns      -6.25 ns
    ===================================  ============  ============

The move only shifted the miss to the other side: both the ld_ready paths
into the gates and the load bus out to the end tiles lose some 100 ps
between the tree's estimate and the global routes, so half of their
difference is not there to give. The change was taken out again (it is
reverted in the commit after this record). These paths need faster wires
over half the strip, or a register stage on the load bus, not a clock
shift.

The scan shift simulation of top-route-6's routed netlist with
tile-route-10's (``make top-scan-sim``) passed: 8 chains of 8,780 or 8,781
registers, 70,244 in all, 53 minutes of simulation.

The wires of a database saved after extraction
----------------------------------------------

Most of top-route-6's DRC markers (29,389 V1 enclosures by M2, 4,265 M3
and 1,265 M2 corner spacings) and its 6 database wires missing from the
GDS lie in the center column, where the tile has none with the same kit
and rules. ``detail_route.tcl`` ran the extraction for its timing lines
before it saved the stage, and the tile's own flow had found that
extraction encodes every net's wires again (``extract.tcl``, tile-route-8).

wires-1 checked this on tile-route-10-eco's final database: written as DEF
in one session before and after ``extract_parasitics``, it gave 76.9 MB
and 44.5 MB. The second DEF chains each net's wires through its vias
(``M1 ( 183087 6327 ) VIA12 ( 183105 * ) VIA23 ( * 6444 ) ...``) where the
first lists the segments by layer. The same database saved after
extraction, streamed to GDS and checked by ``signoff run
signoff/hb_tile.toml --only drc`` (20 minutes), shows the top's picture:

    ============================  ==================  ====================
    deck rule                     tile-route-10-eco   saved after extraction
    ============================  ==================  ====================
    V1.M2.EN.2                    0                   9,241
    M3.S.6                        0                   2,211
    M2.S.6                        0                   483
    V1.S.3                        0                   27
    M2.S.2                        0                   2
    M4.S.1                        2                   2
    wires missing from the GDS    0                   6
    ============================  ==================  ====================

``detail_route.tcl`` now saves the stage before the extraction (21b77b0).
The routed tops so far (top-route-4 and top-route-6) were saved after it.
top-route-6b takes top-route-6's global route again through a detailed
route of five rounds at 7 threads with the corrected script, to its GDS.

Global route: the clock branches and layer assignment
-----------------------------------------------------

Two probes read top-route-8's global route net by net, from the guides kept
in its database and the timer on the global routes:

- The tiles' clock. ``clock_west_2`` runs 79 um between two branch buffers
  in the middle channel, and its guides add up to 246 um (M6 120 um, M7
  126 um): the net leaves the channel over a tile row and comes back.
  ``clock_west_1`` has about 410 um of guides for a 126 um net. The west
  branch then reaches ``u_tile0`` and ``u_tile4`` at 632 ps, and the east
  branch, of the same length, reaches ``u_tile3`` and ``u_tile7`` at 551 ps
  through one more delay buffer. The tree had balanced every tile's pin to
  472 to 494 ps.
- The load path's clock gates. On the tree stage's estimate the skid,
  east, west and port gates are clocked 126 to 133 ps ahead of their 268 to
  284 registers, three buffer levels below them, and the AXI divider's gate
  108 ps ahead of its 86. On the global routes the skid gate's clock pin
  is 140 ps ahead of ``tile_lane[7]``'s.
- Long signal nets. The ``ld_ready`` path from ``u_tile0`` runs 74 um of
  one net on M2 and 48 um of the next on M2 and 31 um on M4, both in the
  middle channel, at 67 to 78 ps a net.

Two trials routed top-route-8's tree again (``4_3_hold.odb``), at 4
threads, with the stage's other settings unchanged:

    ==============================  ============  ============  ============
    figure                          top-route-8   gr-trial-1    gr-trial-2
    ==============================  ============  ============  ============
    router options                  (stock)       critical      CUGR
                                                  nets 5%,
                                                  resistance-
                                                  aware
    threads                         6             4             4
    time                            118 min       110 min       5 min
    overflow                        95            14            22,918 nets
    setup WNS on the global routes  -166.7 ps     -66.1 ps      -27.8 ps
    setup TNS                       -4.00 ns      -1.08 ns      -0.07 ns
    hold WNS                        -18.0 ps      -48.1 ps      -22.3 ps
    tiles' clock pins               539 to 636    505 to 585    512 to 544
    ==============================  ============  ============  ============

CUGR (``-use_cugr``) finished in a minute and a half of routing but left
22,918 nets with overflow (87,166 in its own count), so its timing is that
of routes that do not fit, and it is not used. The first trial's options
are now the stage's (30fe0f6). Its worst paths are still the tiles'
``ld_ready`` into the skid gate (-66.1 ps) and the lane registers
(-43.7 ps), and the tiles' clock pins still spread over 80 ps; the clock
branches' routes are not chosen by slack, since they carry no data.

top-route-10: the top against the tile's hand-off views
-------------------------------------------------------

top-route-10 takes ``hb_dce`` from synthesis against tile-route-10-eco's
hand-off views (``TOP_TILE_VIEWS=build/tile_eco/handoff``) with f120eaf's
scripts (b2691a7's grid) at 4 threads, and routes it globally with
30fe0f6's options.

- Clock tree: the tile view's clock tree path is 279.3 to 368.7 ps at SS,
  an allowance of 324.0 ps. The tiles' pins are reached at 473.3 to
  497.2 ps against the core_clk registers' 849.2 ps, the axi_clk registers
  at 829.7 ps against 834.0 ps. Setup after the tree +11.0 ps.
- Hold repair at FF: -67.9 ps before, +7.8 ps after, with 7,491 buffers.
- Global route (103 minutes of routing): overflow 12 after thirty rounds
  (M7 9, M5 3), 1,448,485 um of wire. Setup -42.2 ps (TNS -0.13 ns), hold
  -52.6 ps; the tiles' pins at 509.3 to 559.5 ps (skew 50.2 ps).

    ==================================  ============  ============  =============
    on the global routes                top-route-8   top-route-9   top-route-10
    ==================================  ============  ============  =============
    overflow                            95            71            12
    setup WNS                           -166.7 ps     -144.1 ps     -42.2 ps
    setup TNS                           -4.00 ns      -6.25 ns      -0.13 ns
    hold WNS                            -18.0 ps      -42.4 ps      -52.6 ps
    ==================================  ============  ============  =============

The misses left are the load path's three gates (skid -42.2, east -33.5,
west -25.0 ps), ``u_tile3/scan_in`` from the top's part of a scan chain
(-17.0 ps, a path that only shift mode uses) and two run-control
registers (-11.1 and -3.7 ps). It is the first top whose global route is
near enough to its timing for a detailed route, which has not been
started: at five hours it does not fit beside this record.

top-route-6b: top-route-6's global route routed again
-----------------------------------------------------

top-route-6b (c3f070b's scripts with 21b77b0's ``detail_route.tcl``, 7
threads, ``DRT_END_ITER=5``) routed top-route-6's global route again. Its
rounds repeat top-route-6's exactly, which shows that the route is
repeatable at a fixed thread count::

    round          0       1       2      3      4      5
    violations  36,011  15,488  14,398  4,145  2,072  1,337

The route took 254 minutes beside the tile's ECO round. Fill and the final
stage followed (setup -202.5 ps at SS, hold -50.6 ps, as top-route-6), and
the GDS was streamed from the final DEF with tile-route-10's hand-off GDS
merged. The DEF is 101.4 MB, against top-route-6's 63.5 MB.

Its sign-off (``signoff run signoff/hb_dce.toml -D
top_build=build/top_r6b -D tile_views=build/hb_tile/handoff -j 9``, the
configuration of this commit) reads the same timing, slew, skew and IR as
top-route-6's, as it should on the same netlist and global route. The
checks that read the wires changed:

    ===================================  ==============  ===============
    check                                top-route-6     top-route-6b
    ===================================  ==============  ===============
    router rounds                        10              6
    router markers                       468             1,337
    lines in the routing check's list    28,003          1,335
    LVS shorts                           39              71
    ===================================  ==============  ===============

The 27,500 corner-spacing lines that top-route-6's list held beyond its
router markers are gone, and the list now matches the router's own count.
The shorts follow the markers left by the shorter route.

The DRC group (81 minutes, the same 283 of 1,411 windows) confirms the
cause:

    ==============================  ============  =============
    deck rule                       top-route-6   top-route-6b
    ==============================  ============  =============
    V1.M2.EN.2                      29,389        0
    M3.S.6                          4,265         0
    M2.S.6                          1,265         0
    M4.S.2                          18            46
    M4.AUX.3, M5.S.2, V4, V5, V6    15            26
    others                          14            10
    all beyond a stock block's      34,966        82
    database wires missing in GDS   6             0
    ==============================  ============  =============

The 82 markers lie at the router's markers in the center column (x = 384
to 437 um), among them two V6 spacings in the grid's via arrays at
x = 384 um. The verdict is SIGNOFF OPEN with 21 groups passed; routing,
ir, drc, lvs, slack, clocks, electrical, levels and record stay open.

top-cts-1: the top's tree without the west-edge sinks
------------------------------------------------------

top-route-10's global route missed hold at SS by 52.6 ps and setup by
42.2 ps. The worst hold paths ran between crossbar response registers a
few microns apart, whose clocks differed by up to 165 ps, and the
registers of each crossbar group were spread over 80 to 90 ps
(``clock_spread`` probe on the tree and on the global route). The tree
builder's log gave the cause::

    [INFO CTS-0027] Generating H-Tree topology for net core_clk_regs.
    [INFO CTS-0028]  Total number of sinks: 4178.
    [INFO CTS-0024]  Normalized sink region: [(14.6719, 28.0403), (324.09, 92.8839)].

The sink region reaches from x = 20 um to the center column at 437 um.
Its west end holds two sinks only, the divider's phase register and the
``axi_clk`` gate that ``cts.tcl`` moves beside it. The H-tree's first
level therefore split a 420 um region in two, and the 4,176 sinks of the
center column hung from branches laid out for that width. Both sinks are
hooked to the trunk after the tree in any case (``clock_pin_to_target``).

top-cts-1 took top-route-10's placed database through the tree, hold
repair and global route (2 threads) with the two sinks left off the tree
builder's net, and a hold repair at SS ahead of the global route, since
the hold stage reads FF alone and the phase register's input missed by
74.6 ps at SS after it:

    ==================================  ===============  ==============
    figure                              top-route-10     top-cts-1
    ==================================  ===============  ==============
    sink region of the register tree    x 20 to 437 um   x 384 to 439 um
    core_clk registers, tree (late)     808 to 898 ps    811 to 850 ps
    crossbar groups' spread, tree       60 to 75 ps      9 to 29 ps
    setup after the tree                +11.0 ps         +14.6 ps
    hold buffers at FF                  7,491            4,249
    hold buffers at SS                  not repaired     5
    overflow after 30 rounds            12               2
    wire                                1,448,485 um     1,426,482 um
    setup, global routes                -42.2 ps         -94.7 ps
    TNS, global routes                  -0.13 ns         -0.90 ns
    hold at SS, global routes           -52.6 ps         +4.8 ps
    ==================================  ===============  ==============

Hold is met at SS and the tree needs 3,242 fewer hold buffers, but setup
got worse. The worst path now runs from the phase register at the west
edge over 340 um to the run control's ``offset_beats`` in the center column
(-94.7 ps). In top-route-10 it missed by 11.1 ps, because the spread tree
clocked the run control late. The phase register hangs on a chain of 23
BUFx2 delay buffers after the root, which read 43 ps later than the
registers' mean on the global routes, and the path's own gates after the
long wire are small (an INVx1 of 149 ps), since setup repair after the
tree saw it with slack.

Repair on the global routes was tried on top-route-10's database in a
session of its own (gr-repair-1): ``repair_design`` found 247 slew
violations and inserted 372 buffers in 266 nets within ten minutes, but
the incremental global route that follows had not finished after 110
minutes at one thread and was stopped.

top-cts-2: the phase register ahead of the mean
-----------------------------------------------

top-cts-2 repeats top-cts-1 (3 threads) with the phase register clocked
100 ps ahead of the core_clk registers' mean. Its ``axi_phase`` input has
469 ps from the mean and needs about 100, and the earlier clock also
helps that input's hold at SS (-9.3 ps ahead of the SS repair, where
top-cts-1 read -74.6 ps). The phase register took 18 delay buffers, in
place of 23.

    ==============================  ============  ===========  ===========
    figure, global routes           top-route-10  top-cts-1    top-cts-2
    ==============================  ============  ===========  ===========
    setup WNS                       -42.2 ps      -94.7 ps     -28.9 ps
    setup TNS                       -0.13 ns      -0.90 ns     -0.085 ns
    endpoints that miss setup       6             18           4
    hold WNS at SS                  -52.6 ps      +4.8 ps      +15.3 ps
    overflow after 30 rounds        12            2            35
    hold buffers (FF, SS)           7,491, none   4,249, 5     4,247, 2
    tile pins' skew                 50.2 ps       39.2 ps      26.6 ps
    ==============================  ============  ===========  ===========

The four endpoints that still miss are the load path's ``ld_ready`` and
the enables of its skid, west and east gates (-15.3 to -28.9 ps), all
behind the tiles' ``ld_ready`` outputs. The overflow differs from run to
run at this level, and the 35 (M7 18, M5 11) lie in the center column.
A phase register 100 ps ahead of the mean is over the port registers'
skew limit (46.85 ps), which top-route-6's sign-off already listed for it
(93.5 ps at FF), so a third trial keeps it 40 ps ahead and gives the setup
repair after the tree 60 ps of margin in place of 10.

``cts.tcl`` now builds the tree without the two west-edge sinks and
clocks the phase register 100 ps ahead, and ``global_route.tcl`` repairs
hold at SS ahead of routing.
