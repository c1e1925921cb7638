Tile clock tree and routing
===========================

tile-route-1
------------

The first clock tree and global route of ``hb_tile`` were run on the
184.68 x 76.68 um tile of tile-place-3 (RTL of 5eb7863) with the scripts that
are now ``flow/hb_tile/cts.tcl`` and ``global_route.tcl``. The tree stage
repaired setup and hold on placement parasitics and ended at -26.4 ps. The
global route itself had no overflow, at 66% utilization, but timing on the
global routes was far worse::

    worst slack max -140.64
    tns max -57242.11
    worst slack min -53.28

Of the 3,000 worst endpoints, all but about 60 were scan-enable (``SE``)
pins. ``scan_en`` had 400 ps for its tree across the whole tile, and one
stage of the tree drove 16 loads over 49 fF in 173 ps. ``scan_en`` changes
only between shift and capture, both at the shift clock, so its tree now gets
600 ps and the top keeps 309 ps (``integration.rst``).

The worst path of the rest ended at the clock-gate enable of a reorder slot's
pixel register::

    Startpoint: u_reorder/response_valid[3]$_SDFF_PN0_
    Endpoint: u_reorder/slot[6].u_pixel_gate/u_icg
              (rising clock gating-check end-point clocked by core_clk)
      495.2   clock network delay (propagated)    launch
      289.7   clock network delay (propagated)    capture at the gate
     -140.6   slack (VIOLATED)

The gate is clocked about 200 ps ahead of its 64 registers, and its enable
passed the response tag, the classifier's position match for a shared tap
(the forward) and the slot decode in one cycle. The slots now take their
pixel one edge later from a held register of the response's group, and the
gate's enable is a register (``tile_microarchitecture.rst``). The bench
rate stayed at 5.27 samples per cycle.

The other failing setup endpoints were port paths: ``xrsp_data`` into the
response registers (-32 ps), ``sts_round_trip`` (-51 ps), ``smp_data``
(-32 ps) and load-port inputs (-25 ps). Hold repair at the tree stage
inserted 4,313 buffers and then 285 more, almost all on scan-in pins. The
detailed route of this database was stopped at 40% of its first pass, since
both changes above needed a new run.

.. list-table::
   :header-rows: 1

   * - figure, SS unless stated
     - after the tree (placement parasitics)
     - after global route
   * - setup WNS
     - -26.4 ps
     - -140.6 ps
   * - setup TNS
     - -0.84 ns
     - -57.2 ns (mostly ``SE`` pins)
   * - hold WNS (FF)
     - +3.7 ps
     - -53.3 ps (not repaired)
   * - hold buffers
     - 4,598
     - 4,598
   * - utilization
     - 65%
     - 66%
   * - overflow
     - not routed
     - 0

tile-route-2 and tile-route-3
-----------------------------

tile-route-2 ran the RTL with the held register (3df0ea6) and 600 ps for
``scan_en``. Synthesis gave 38,025 cells and 8,069 flops, and the floorplan
rule gave a 185.976 x 76.68 um tile. After the tree, setup missed by 53 ps,
all on port paths, and hold repair inserted 6,441 buffers. The xrsp_data
inputs each had four to six of them::

    Startpoint: xrsp_data[189] (input port clocked by core_clk)
    Endpoint: u_reorder/response[2].pixel[61]$_DFF_P_
      hold9540/Y hold5559/Y hold9541/Y input430/Y hold9542/Y hold5560/Y
     -53.4   slack (VIOLATED)

Port delays count from the mean clock arrival, and the 5% derates on a tree
of about 400 ps at SS and 250 ps at FF move that reference and a port
register's clock apart by 20 to 40 ps in opposite directions for setup and
hold. With a minimum input delay of 0, every input bit therefore needed hold
buffers, which then cost it setup. Inputs that the top drives from its own
registers now have a minimum of 20 ps (``integration.rst``). The same run
with that change and the chain linked again leaf by leaf after the tree
(``flow/common/scan_stitch.tcl``), with HB delay cells free for hold repair,
inserted 720 hold cells and ended at -30.7 ps setup and -21 ps hold after
the tree. Its global route overflowed by 51 in two grid cells with M2 and M3
at 57% and 55% of their capacity after a 15% reserve. A 10% reserve routed
with no overflow.

The paths left after the tree were two clock-gate enables driven straight
from input ports: ``xrsp_valid`` into the response registers' gates
(-30.7 ps) and ``smp_ready`` into the output register's gate (-27.5 ps). A
gate is clocked ahead of the mean arrival. tile-route-3 (6a0627e) takes the
response registers off their gates and gives ``smp_ready`` 409 ps inside
the tile, since it comes from the block's north edge over the tile.

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - tile-route-2 first
     - tile-route-2 with min 20 ps, relink, HB cells
     - tile-route-3
   * - setup WNS / TNS (SS)
     - -53.4 ps / -2.05 ns
     - -30.7 ps / -0.11 ns
     - +0.9 ps / 0
   * - hold WNS / TNS (FF)
     - +3.0 ps / 0
     - -21.0 ps / -0.09 ns
     - -7.3 ps / -0.06 ns
   * - hold cells inserted
     - 6,441
     - 720
     - 24 as the tool reports them
   * - links between clock nets
     - not counted (5,922 on tile-route-1's placement)
     - 877
     - 857
   * - utilization
     - 65%
     - 63%
     - 63%

tile-route-4
------------

tile-route-4 took tile-route-3's tree database (RTL of 6a0627e) through
global route, a detailed route stopped after two rounds, fill and GDS, with
the stage scripts of e89995b. It is the first tile with a GDS and hand-off
views, and the sign-off command ran on it in both modes. It is a trial: its
timing and routing are far from clean.

Global route. The tile's first route needs about 30 rounds against overflow
and then ends with none (M2 58%, M3 50%, M4 36%, M5 14% after the 10%
reserve). After ``repair_design`` and legalization, an incremental route
had not ended after 25 minutes and a full second route ended with 155
overflow. The stage therefore routes once and repairs nothing, and that cost
more than expected: nets that the tree stage had left within the slew limit
on placement parasitics are far over it on the routes. The worst path ends
at a corner entry's clock-gate enable with a 741 ps transition::

    Startpoint: u_reorder/response_valid[1]$_SDFF_PN0_
    Endpoint: u_reorder/corner[3].part[1].u_gate/u_icg
      496.7   clock network delay (propagated)    launch
      338.9   clock network delay (propagated)    capture at the gate
      740.8  174.8 1448.9 ^ u_reorder/corner[3].part[1].u_gate/u_icg/ENA
     -279.8   slack (VIOLATED)

The next ones are the same enables of other corner entries, ``reset_n``
into the held registers' gates, and ``run_clear`` into the offset read
counters. ``flow/hb_tile/finish.tcl`` lists 1,100 lines of slew and
capacitance violators and 400 of clock-slew violators at TT.

Detailed route. The full route (6 threads) had 52,118 violations after its
first round and 44,094 at 60% of its second, 70 minutes in, so it was
stopped and run again with ``DRT_END_ITER=1`` on 10 threads (53 minutes).
It ended with 34,695 violations, most of them shorts and end-of-line
spacing on M2 and M3 (10,000 shorts and 10,000 end-of-line keep-outs in the
report's first 10,000 of each kind).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-4, flow's own report on extracted wires
   * - setup WNS / TNS (SS)
     - -279.8 ps / -23.33 ns
   * - hold WNS / TNS (FF)
     - -84.0 ps / -2.56 ns
   * - utilization
     - 63%
   * - global route overflow
     - 0
   * - router violations
     - 34,695 after two rounds
   * - scan shift simulation (``make tile-scan-sim``)
     - pass, one chain of 8,069 registers, 320 bits, no mismatch

What decided the next run: the repair on the global routes must come back.
The incremental route after it did not end, so the repair has to leave the
routes less crowded, with a lower placement density at the south edge where
the first route's overflow sat, or be followed by a route that the router
can finish. The clock-gate enables from ``response_valid`` and ``reset_n``
need their slew repaired before their timing can be judged.

tile-route-5: the detailed route of tile-route-4 to the end
------------------------------------------------------------

tile-route-5 ran the detailed router on tile-route-4's global route with no
round limit, at 8 threads (about 14 minutes and 15 GB a round). It did not
converge, and was stopped in its ninth round::

    round          0       1       2       3       4       5       6       7
    violations  52,118  34,695  33,923  27,326  25,525  24,534  24,156  23,907

The round-5 report places every violation in one region. Counts per
10 x 10 um cell, x to the right, y up (the bank SRAMs stood at x = 122.4 to
155.8 um, y = 34.7 um to the north edge)::

     y\x   100   110   120   130   140   150   160   170
     30      3   255   392   165   217   198   113     7
     20      2   832  2964  2689  2515   722    24     8
     10      0   123  1867  2814  2265   598    17     0
      0      0   142  1209  1848  2022   454     2     4

The rest of the tile had 60 violations in all. 87% of them are between two
signal nets (shorts on M2, end-of-line rules on M2, M3 and M4); 13% touch
the supply. The cell density under the banks (50 to 68% per 10 x 10 um
cell) was no higher than elsewhere, so the cause is the wiring that passes
there. Counting the global route's horizontal guides that cross a vertical
line (tile-route-6, same floorplan)::

     x (um)                      30     90    130    140    150    180
     M2, south of y = 34.7      550    608  1,116  1,007  1,157    601
     M4, south of y = 34.7      118    211    795    734    826    250
     M2 + M4, north of it     1,028  1,505     13     11      8    889

Some 1,700 to 2,300 wires cross every line of the tile. Under the banks
they all squeeze into the 34.7 um south of them, where M4 has 722 tracks
and M2 about 830 that the rails and cell pins leave. The tile routes
horizontal wires on M2 and M4 only (M1 to M5, with M3 and M5 vertical), so
nothing else takes them. The banks stood in the middle of the logic and
cut its two halves apart.

tile-route-6: clock balance, banks still in the middle
------------------------------------------------------

tile-route-6 (783ecba's tree stage, banks still set back from the east
edge) tried the clock changes first:

- leaf clusters of 25 um (40 before), which took the late ungated leaves
  from +66 ps to +46 ps of the mean at placement;
- ``flow/common/clock_balance.tcl``: a delay buffer ahead of each early leaf
  group (71), and late clock gates lifted a level (7). On tile-route-4's
  tree, stronger leaf drivers and lifted leaf drivers were tried too; both
  loaded the parent net and made the sibling leaves later (up to +152 ps),
  so they were dropped, and a pass that widens the spread is now taken back;
- repair at the tree stage with 20% slew and capacitance margins and 25 ps
  of setup margin.

After the tree the registers lay from -29.7 to +25.8 ps of the mean at SS
(placement parasitics), setup +3.7 ps, hold -4.0 ps, clock pin slew at most
52.2 ps. The global route, again 30 rounds, then gave -81.3 ps (TNS
-31.7 ns) and 495 lines of slew violators, on the same crowded channel. It
was not routed further.

tile-route-7: banks at the west end
-----------------------------------

tile-route-7 (783ecba) puts both banks beside the offset SRAM at the west
end: offset SRAM (MY, pins east), an 18.3 um pin channel, bank 0 (R0, pins
west into the channel), bank 1 (MY, pins east into the logic). Only the
logic south of the three SRAMs is cut off now. The floorplan check passes
(``make tile-check``), as does ``signoff run --early`` on the placed
database.

.. list-table:: Global route, tile-route-6 against tile-route-7
   :header-rows: 1

   * - figure
     - tile-route-6 (banks in the middle)
     - tile-route-7 (banks at the west end)
   * - rounds to clear overflow
     - 30
     - 8
   * - wire length
     - 449,671 um
     - 405,449 um
   * - M2 / M3 / M4 / M5 use
     - 58 / 50 / 36 / 14%
     - 55 / 43 / 39 / 6%
   * - setup WNS / TNS (SS, global routes)
     - -81.3 ps / -31.70 ns
     - -9.6 ps / -0.58 ns
   * - hold WNS (FF, global routes)
     - -80.2 ps
     - -8.1 ps
   * - slew and capacitance report
     - 495 lines
     - 44 lines
   * - clock spread after the tree (SS)
     - -29.7 / +25.8 ps
     - -32.1 / +30.9 ps

Under the SRAMs (x = 60 um) 650 M2 and 273 M4 guides now cross, within
their tracks.

Detailed route of tile-route-7 (8 threads), violations after each round::

    rounds  0-9    31,324 11,980 10,065 2,672 1,315 673 437 304 261 222
    rounds 10-19   124 113 110 110 102 99 98 164 93 75
    rounds 20-29   64 61 61 60 60 151 94 94 89 88
    rounds 30-39   335 173 173 152 149 125 110 110 373 270
    rounds 40-48   254 254 248 247 247 247 1,038 195 195

Round 0 took 11 minutes, rounds 1 to 10 about 2 each, and from round 34 on
a single region kept one thread busy for 6 to 7 minutes a round. The run
was stopped in round 49, 3 h 20 min in, with 195 violations: the 15 rounds
left to the router's limit of 64 would have taken well over an hour more,
and its pins are to change (below). Nothing of it was saved. The
channel under the banks of tile-route-5 is gone. From round 10 on, all but
a handful of the violations lie in one corner: of the 248 in the round-45
report, 247 lie south of y = 2 um and west of x = 22 um, all on the load
bus (``ld_*``), mostly end-of-line keep-outs, shorts and cut spacing on M4
and V3 to V4.

The cause is the pins. ``flow/hb_tile/pins.tcl`` lets ``place_pins`` put
each pin near its loads after a placement that ignores the pins, with one
track (0.048 um) between pins. With the banks at the west end, the offset
front end's input registers lie there, and the placer put the 260 load-bus
pins on M5 between x = 2.2 and 27 um: nearly every M5 track of that stretch.
Their wires must turn onto M4 within a few micrometres of the edge, where
the cells' rows start. The same corner held some 60 violations of
tile-route-5 as well.

The same script also moved 1,253 of the tile's 1,293 pin shapes between
tile-route-4 and tile-route-7, since the placement under them changed.
The top's routes end on the tile's pins, so top-route-2, routed against
tile-route-4's abstract, does not fit the new tile (``top_route.rst``).

What decides the next run:

- The tile's pins are frozen with its outline: placed once with a wider
  spacing (the load bus over a stretch of about 100 um of the south edge)
  and kept from then on, so that the top is routed once against them.
- The detailed route and the ECO round stop after a set number of rounds
  (``DRT_END_ITER``) once only pin-corner violations are left, since a
  route runs up to 64 rounds and each takes minutes there.

tile-route-8: the load bus spread along the south edge
------------------------------------------------------

tile-route-8 is tile-route-7 with the load-bus pins laid out by
``flow/hb_tile/pins.tcl`` itself: on every third free M5 track from
x = 20 um, clear of the M5 straps by 0.1 um, in the order of their names.
The 270 pins took x = 20 to 77 um. The floorplan check, the early sign-off
run and the landing checks pass with it (``make test`` on a clean clone with
the change: 11 passed, 0 failed).

Its global route cleared in 8 rounds, as before. Setup on the global routes
was -125.4 ps (TNS -9.05 ns), hold -14.1 ps. The worst paths run from the
offset front end's tap registers to the reorder queue's clock-gate enables,
behind a register output at 249 ps of slew: the placement moved with the
pins, and nothing repairs slew on the global routes. That is for the ECO
round on the routed tile.

Detailed route, 6 threads, stopped after 12 rounds (``DRT_END_ITER=12``)::

    rounds 0-10   31,351 12,398 10,858 3,186 1,590 851 605 371 281 270 174

The corner is gone. No violation in the round-5 or round-10 report lies on
a load-bus net, against 97 and 90 in tile-route-7's. The 147 of round 10
lie in a few cells between x = 120 and 160 um and y = 30 and 50 um, where
tile-route-7's had also cleared by round 20.

The pins still follow the placement for the other buses, so they are not
yet frozen for the top.

ECO round on tile-route-8
-------------------------

The first ECO round (``make tile-eco``, ``DRT_END_ITER=4``, 12 threads) ran
on tile-route-8's database after its twelve rounds of detailed routing.
Extracted before the ECO: setup -163.2 ps (TNS -15.97 ns) at SS, hold
-20.8 ps at FF. Its first attempt stopped at the first delay cell of the
clock balance, whose name the tree stage had already used (fixed in
23d6ad9). In the second, the balance's one pass measured -63.5/+33.4 ps
about the mean against -37.6/+51.8 before and was taken back;
``repair_design`` mended 16 slew violations with 11 buffers, setup repair
resized 102 cells, and hold repair added 6 buffers and stopped with misses
left (RSZ-0064). 168 cells were new, resized or moved, and 280 nets lost
their wires.

The detailed route then stopped in its first round. It reported 10,508
nets with a pin that its wires do not reach and 9,700 connectivity breaks
(``checkConnectivity break``), far more than the 280 nets that lost their
wires, among them nets whose drivers did not change (``_00_`` from a
configuration register to a repeater). The round therefore left no
database, and the ECO stage is not yet usable. What was not tried: taking
the wires off every net and keeping the guides, as a full reroute.

ECO round: three trials on tile-route-8's database
--------------------------------------------------

The ECO round was taken apart on tile-route-8's routed database (12
rounds, 4 threads, ``DRT_END_ITER=1`` for every trial):

- A detailed route with no edits, after an incremental global route or
  without one, kept the wires: about 50 violations at 40% of its first
  round, no unvisited pin. The routed database and its guides are sound.
- The ECO round with the global route's layer adjustments in its session
  (the earlier attempt had the platform's) and extraction in the same
  session as before had no unvisited pin, but found 941,811 violations at
  40% of its first round and over two million at 80%. Extraction orders the database's wires again, and the detailed
  route does not keep wires so reordered. ``extract.tcl`` now writes the
  SPEF in a session of its own (88758fc), as the final stage already did.
- With the SPEF read from that session, the global route's layer
  adjustments in the ECO session and pin swaps counted as changes, 300
  cells were changed and 555 nets lost their wires; no other net's guides
  changed in the incremental global route. The first round ran to 60% with
  2,287 violations and then stopped on ``DRT-1231`` (no access point) at
  the scan-enable pin of ``u_reorder/corner_arrived[11]``, a flop that the
  ECO had not changed.
- Taking the wires off the nets of every cell within 1 um of a changed
  cell as well (4,732 nets) stopped on the same pin at 60%.

A net that loses its wires needs new access to all its pins, and the
wires kept on other nets can cover every access point of one of them. The
ECO round now takes the wires off every signal net when the route stops
on ``DRT-1231`` and routes again on the guides, as a full detailed route.
That path has not been run yet. The runs below go from the detailed route
straight to the final stage (``TILE_FINISH_FROM=5_2_detail_route``).

tile-route-9: frozen pins and repair on the global routes
---------------------------------------------------------

The pins are now frozen: ``flow/hb_tile/pin_plan.tcl`` (generated by
``freeze_pins.tcl`` from tile-route-8's pin stage) places all 837 signal
pins. A rebuild with it gave the same pin shapes (status FIRM), the same
clock tree database byte for byte and the same global route as
tile-route-8 (setup -125.36 ps, no overflow). Its detailed route (8
threads, beside the top's) was killed by the kernel for want of memory in
its second round, with a third route of the ECO trials running: three
tile-sized detailed routes and the top's need more than the machine's
47 GB.

tile-route-9 (48ae1d3) is that build with repair on the global routes
(``global_route.tcl``): slew and capacitance repair, an incremental route,
setup and hold repair, another incremental route. On the same clock tree
database:

    ================================  ===========  =========
    global route                      setup (SS)   hold (FF)
    ================================  ===========  =========
    no repair (tile-route-8)          -125.4 ps    -14.1 ps
    after slew repair (42 buffers)    -102.9 ps
    after timing repair               -1.7 ps      -13.7 ps
    ================================  ===========  =========

Timing repair sized up 38 cells and added 8 buffers; hold repair stopped
with misses left (RSZ-0064). The incremental routes took about two
minutes each, and the stage 251 s in all. The detailed route runs 24
rounds (``DRT_END_ITER=24``), and the final stage starts from it
(``TILE_FINISH_FROM=5_2_detail_route``), since the ECO round's fallback
has not been run.

tile-route-9 results. The detailed route (8 threads, beside the top's)
took 115 minutes for its 24 rounds::

    rounds 0-11   33,491 14,253 12,665 4,076 2,103 1,282 877 714 563 461 291 187
    rounds 12-23  134 99 87 74 74 40 38 38 14 13 13 13

The final stage (fill, extraction) started from it, then the GDS and the
hand-off views, one corner a session (``make tile-handoff
TILE_FINISH_FROM=5_2_detail_route``); the abstract equals tile-route-8's
views' LEF line for line. Extracted at the final stage: setup -48.6 ps at
SS (TNS -1.26 ns), hold -19.8 ps at FF. The scan shift simulation of its
netlist passed (one chain of 8,069 registers, 320 bits checked, no
mismatch).

Sign-off (``signoff run signoff/hb_tile.toml -D
tile_build=build/tile_r9/hb_tile``, 11 minutes at 8 cores): OPEN in
routing, drc, lvs, slack, clocks and electrical; 21 groups pass, among them
ir (0.55% on VDD and 0.88% on VSS against 1%, fed at the supply pins on M5
only; an estimate, with the SRAMs at 5 mW), gatesim (20 of 20), bench,
coverage and equivalence. Port-register skew passes at every corner:
41.5 ps at SS against 46.9 ps.

- setup -48.5 ps at SS, 160 of 24,767 endpoints, -1.71 ns in all; the
  worst run from ``u_interp``'s accumulator to its product sums.
- hold: func -14.4 ps at FF on 4 endpoints from ``scan_in``; shift -18.8 ps
  at FF on 199 endpoints from data inputs (``ld_data``, ``xrsp_data``).
- 22 pins over the 320 ps slew limit at SS (worst 338.9 ps); clock pin slew
  63.9 ps at TT on 6 of 8,069 pins (limit 60).
- 13 router markers: 8 shorts and 5 spacing, 11 of them between x = 127
  and 154 um, y = 30 and 43 um (``u_reorder``), two at x = 42 to 45 um; the
  deck found 6 markers beyond a stock block's in the 36 windows it drew,
  and LVS 6 shorts, at the same places.

Against tile-route-4 (the last signed-off tile): setup -279.8 to -48.5 ps,
router markers 31,226 to 13, LVS shorts 337 to 6.

ECO round on tile-route-9
-------------------------

The ECO round (88758fc's ``eco.tcl`` after ``extract.tcl``, 4 threads,
``DRT_END_ITER=24``) ran on a copy of tile-route-9's routed database
(``build/tile_r9e``), beside the top's runs. Before it, on the extracted
wires: setup -48.55 ps at SS (TNS -1.26 ns), hold -19.84 ps at FF. Slew
repair added 3 buffers on 5 nets, setup repair sized up 24 cells, and hold
repair added 24 buffers and stopped with misses left (RSZ-0064): 201 cells
changed, and 351 nets lost their wires. No guide of another net changed.

This time the incremental detailed route did not stop: no unvisited pin,
no ``DRT-1231``. Violations after each round::

    rounds 0-11   2,637 388 266 114 51 44 44 6 6 5 5 4
    rounds 12-22  4 4 4 3 3 3 3 3 3 3 3

It ended without error (about 100 minutes in all) with 3 violations, and
saved its database. Its timing on extracted wires and its sign-off have not
been run; the hand-off and the sign-off figures above are those of
tile-route-9 without it.

tile-route-10: tile-route-9 rebuilt, and the tile's latency by view
-------------------------------------------------------------------

The machine was replaced, so the tile was built again from c3f070b
(``make tile-route THREADS=8 DRT_END_ITER=24``, then ``make tile-handoff
TILE_FINISH_FROM=5_2_detail_route``). Its scripts are tile-route-9's, and
it gave the same figures at every stage: setup -1.70 ps and hold -13.69 ps
on the global routes, the same violations after each of the 24 rounds
(ending 14 13 13 13), and setup -48.55 ps at SS and hold -19.84 ps at FF
in the final stage. Synthesis through global route took 20 minutes and the
detailed route 182 minutes, beside the top's runs.

The clock tree path that each set of views gives on ``core_clk`` at SS,
which the top's tree allows for:

    ========================================  ==================
    views                                     clock tree path
    ========================================  ==================
    tile-route-8, detailed route (extracted)  169 to 238 ps
    tile-route-10, global route               279.6 to 361.3 ps
    tile-route-10, hand-off (final SPEF)      280.0 to 369.4 ps
    ========================================  ==================

The views from the global route are within 8 ps of the hand-off's, and
those that top-route-4 was balanced to were some 120 ps short, which
matches the -143 ps hold misses into the tiles' inputs in its sign-off.
The top is now balanced to the global route's views.

The ECO round on a copy (``build/tile_eco``, 6 threads) was killed by the
kernel for want of memory at 80% of its first round (996 violations),
beside the top's detailed route and the tile's sign-off.

tile-route-10-eco: the ECO round on the routed tile
----------------------------------------------------

The ECO round (``make tile-handoff DRT_END_ITER=24``, 5 threads, in a copy
of tile-route-10's build) ran to its end this time, in 176 minutes, beside
the top's runs. The kernel had stopped the first start of this session in
its first round too, when the top's sign-off and flat timing took the
memory; the ECO needs about 22 GB.

The repair on the extracted wires changed 201 cells (24 upsized, 3 slew
buffers, 24 hold buffers) and took the wires off 351 nets. The router's
rounds::

    rounds 0-11   2,637 388 266 114 51 44 44 6 6 5 5 4
    rounds 12-23  4 4 4 3 3 3 3 3 3 3 3 3

The final stage on the extracted wires:

    ==================  ===============  ==================
    figure              tile-route-10    tile-route-10-eco
    ==================  ===============  ==================
    setup WNS, SS       -48.55 ps        -16.35 ps
    setup TNS, SS       -1.26 ns         -0.20 ns
    hold WNS, FF        -19.84 ps        -20.67 ps
    hold TNS, FF        -0.087 ns        -0.050 ns
    router markers      13               3
    ==================  ===============  ==================

The hold repair stopped short of its margin ("Unable to repair all hold
checks within margin"); the worst hold path is still an input. The three
router markers are two shorts and a spacing at x = 151 um, y = 40 to 43 um
in ``u_reorder``, the place of tile-route-9's M4 bends. The hand-off views
of this build were written, and the top has not been built against them.

Its sign-off (``signoff run signoff/hb_tile.toml -D
tile_build=build/tile_eco -j 4``, 61 minutes) passed electrical, ir
(0.88%), gatesim (20 of 20), bench, coverage and mutants, and left open
slack (setup -24.8 ps at SS on 114 endpoints, from ``ld_data`` into the
offset buffer; hold -15.2 ps at FF from ``scan_in``, -17.7 ps in shift),
clocks (6 clock pins at 63.8 ps against 60 ps at TT), routing, drc (2 M4
spacing markers) and lvs (2 shorts), all at x = 151 um. The pending list
and the recorded figures now follow this run.

tile-route-10-eco2: a second ECO round
--------------------------------------

tile-route-10-eco2 ran a second ECO round on tile-route-10-eco's result
(``eco.tcl`` of 41746c1 with ``ECO_FROM=5_3_eco``, 6 threads, 20 rounds of
rerouting, 110 minutes), aimed at the misses of that run's sign-off. Two
constraint changes came with it (923c1d3): the shift SDC now gives the
inputs that the top drives from its registers the functional SDC's 20 ps
minimum, where it had 0 ps and so found the 165 shift-mode hold misses
from ``ld_data`` and ``xrsp_data``; and ``scan_in`` has 500 ps of the
functional period in place of 700 ps, so that its hold at FF (-15.2 ps)
can take delay.

The round's own steps:

- Clock pins over 55 ps at SS: four drivers were sized up to BUFx16f, and
  the six registers of ``clknet_2_1__leaf_u_offset_fe/p2_clk``, 70 um from
  their driver, got a BUFx8 halfway along the net.
- Setup repair with 10 ps of margin, since the final stage had read 8 ps
  better than sign-off: 87 cells sized up, +10.1 ps on the round's timing.
  The step that swaps delay cells on inputs over their budget then found
  none.
- Hold repair: 4 buffers, -3.0 ps left on ``ld_data[253]``.
- Router markers: a first start padded the 58 cells within a micron of the
  three markers at x = 151 um by two sites. Its route still had 2,398
  violations after five rounds, all within x = 120 to 170 um, and it was
  stopped. The second start moved the cells that have a pin on a marker's
  net within a micron of it, and found none: the nets (``net6179``,
  ``_14735_``, ``_17085_``, ``_15323_``) span 40 um and only pass there,
  over the supply via stack under the M5 strap at x = 151.5 um.

The route went 1,681, 140, 71, 24, 24, 17, then 3 from the seventh round
on, the same three markers as before. The final stage on extracted wires:

    ==================  ==================  ===================
    figure              tile-route-10-eco   tile-route-10-eco2
    ==================  ==================  ===================
    setup WNS, SS       -16.35 ps           -66.68 ps
    setup TNS, SS       -0.20 ns            -3.88 ns
    hold WNS, FF        -20.67 ps           -40.99 ps
    router markers      3                   3
    ==================  ==================  ===================

Every path behind the regression starts or ends at the six registers behind
the new halfway buffer (``tap_x``, ``tap_y[1]``, ``tap_frac``): once
routed, their clock arrives at 526.7 ps with a 78 ps slew, about 90 ps
later than before. The round times a new clock net without wires, so it
could not see this. The buffer step is taken out of ``eco.tcl``, and
``make`` finishes from one ECO round again; tile-route-10-eco stays the
tile of record. The x = 151 um markers need a change to the placement or
the grid at that strap, not another reroute.

tile-route-10-eco was timed again by the sign-off command (``--only
slack``) with the SDCs of 923c1d3. Setup is unchanged (-24.8 ps at SS), and
hold is -15.2 ps at FF in both modes, on the two endpoints from
``scan_in``; the 165 shift-mode hold misses from ``ld_data`` and
``xrsp_data`` are gone. ``scan_in`` keeps its miss here, since this
database's hold repair saw the old 700 ps budget. The sign-off
configuration's port budgets follow the new SDCs (the ``sdc`` check of
``signoff run --early`` on the placed tile passes).

tile-route-11: the tile of 10b2eda in make signoff
--------------------------------------------------

``make signoff THREADS=8`` in a clean clone of 10b2eda builds the tile with
the spare entry of the load buffer (256 bits, its lane selected behind the
register) and the outline fixed at 186.072 x 76.68 um. A first start at
49e8829, with a 64-bit spare register behind a lane select, was stopped in
its detailed route: its global routes missed setup by 72.8 ps from
``ld_lane[0]`` into ``u_offset_fe/spare``, 185 ps of select logic after the
0.7 ns input budget into a gated clock 78 ps ahead of the port registers.

Synthesis to the global routes took 20 minutes. The tile places 40,316
cells with 8,326 scan flops, 13.7% SLVT, at 54.7% starting utilization.
Setup is -0.03 ps after the tree and -13.8 ps on the global routes
(419,202 um, no overflow), where the worst paths run from ``ld_data`` into
the load buffer's entries and the spare entry through a hold cell on the
input (``HB4xp67``, 82 ps at SS), as on tile-route-10. Hold at FF reads
-12.6 ps after the global route's repair.

The detailed route ran at 8 threads beside the top's trials (top-route-16
and top-route-17, 3 threads each). Violations after each round::

    rounds 0-11   35,014 13,951 12,943 4,611 2,342 1,538 1,254 965 826 667 419 270
    rounds 12-22  221 205 188 173 152 157 133 98 81 80 80

Round 23 had passed 10% of its work in its first seconds and was still
there 55 minutes later, when this was written, three and a half hours
after the route began. After round 20, 69 of the 81 violations lay
within x = 130 to 145 um and y = 40 to 55 um (shorts, end-of-line
keep-outs and spacings on M2 to M4), near tile-route-10's markers at
x = 151 um. The ECO round, the hand-off views, the tile's sign-off and the
top have not run on this RTL.

tile-route-12: tile-route-11 again, to 20 rounds, in the new chain
------------------------------------------------------------------

tile-route-11's run was stopped with the session, in round 23 of its
detailed route. ``make signoff THREADS=8`` was started again in the same
clone at 512aa95: the tile's stages through the global route were kept
(their inputs had not changed), the views of its global route were written
for the top (``make tile-views-global-route``, 85 s), and the detailed
route ran again with d5d0db6's ``detail_route.tcl``, whose
``-droute_end_iter 20`` runs rounds 0 to 20 (its comment counts them as
20). At 8 threads, beside the top's stages at 4, it repeated
tile-route-11's rounds exactly::

    rounds 0-11   35,014 13,951 12,943 4,611 2,342 1,538 1,254 965 826 667 419 270
    rounds 12-20  221 205 188 173 152 157 133 98 81

Round 20, the first that works through the guides tile by tile, took
19 minutes on one thread for 17 violations; the route took 2 h 30 min in
all (peak 17.2 GB). The views of the global route give a clock tree path on
``core_clk`` of 288.1 to 395.0 ps at SS and 183.6 to 268.0 ps at FF.

The 81 violations stand where tile-route-11's did, in ``u_reorder`` at
x = 130 to 145 um, y = 40 to 55 um, on M2 to M4. The nets in them are the
reorder's read multiplexers (``AO21x1`` and ``OA211x2`` cells with 8 to 11
loads on their select nets), stacked at x = 140 to 141 um under the M5
strap pair at x = 140.2 to 140.5 um, whose via stacks to M2 stand on every
row. That 5 um bin holds 468 signal pins, the most in the tile (most bins
of ``u_reorder`` hold 300 to 420), and the bins beside it hold ten of the
sixteen reorder slots' clock gates (x = 143 to 147 um, y = 48 to 52 um) with their
first tree buffers, since each slot's 64 registers spread over the whole
reorder array (55 by 30 um) and their centroids coincide. Cell area there
is 56 to 60%, below the tile's densest bins (up to 77%). The ECO round
reroutes what is left.

The ECO round on tile-route-12 (dff213c's ``eco.tcl``, 8 threads) repaired
on the extracted wires: 59 cells resized, setup not fully repaired
(RSZ-0062), no delay cell on an input swapped, 214 hold buffers for 472
endpoints (RSZ-0064, not all within margin); 478 cells changed and 843
nets lost their wires. Its detailed route then stopped on two pins without
an access point (DRT-1231), the scan-enable pins of
``u_offset_fe/entry[0].data[213]`` and of a reorder corner register, and
the round's fallback took the wires off all 42,738 signal nets: the full
route had 17,557 violations at 60% of its first round. It was stopped
there. Since d459743 the ECO round takes the wires off the named pins'
nets alone and starts the route again (here ``net325_tree_0_12`` and
``net325_tree_0_287``, two branches of the scan enable's tree), and its
router stops after round 20. Started again so (d459743, 8 threads), the
repair on the extracted wires began from setup -42.5 ps at SS (TNS
-1.15 ns) and hold -17.8 ps at FF, and made the same edits. Its route then
stopped on scan-enable pins without access point three times: in the
first round of its first start (the same two pins), in the first round of
its second and in the fifth round of its third (9,840, 3,740, 3,561 and
3,159 violations after rounds 0 to 3), each time on other branches of the
scan enable's tree (``net325_tree_0_12`` and ``_287``, then ``_284``, then
``_411``), and started again after taking those nets' wires off. The
fourth start ran to round 10::

    rounds 0-10   10,241 4,160 3,896 3,568 3,426 3,351 3,312 3,298 3,253 3,245 3,212

At round 10 the 3,212 violations spread over the tile (1,715 of them at
x = 130 to 160 um in ``u_reorder``, 326 at x = 180 um beside the banks'
read data, the rest from x = 10 um on), most of them shorts and end-of-line
keep-outs on M4 and M2, against tile-route-10-eco's 2,637 after its first
round and 44 after its sixth. The round was stopped there, and the tile is
finished from the detailed route without it (``TILE_FINISH_FROM =
5_2_detail_route``, an option of ``flow/hb_tile/route.mk``). Why the round
rerouted 843 nets where tile-route-10-eco rerouted 351, and why its route
does not converge, is not known yet.

tile-route-12 finished from its detailed route: the final stage
(3fed4ed's ``finish.tcl``; d459743's stopped on 99 SPEF names of a clock
gate that the tree stage had cloned, ``clone_1_u_bank_side/bank[0].u_gate/u_icg``,
whose slashes the reader took for hierarchy), the GDS and the hand-off
views, one corner a session (``make tile-handoff TILE_FINISH_FROM=5_2_detail_route``).
On the final extracted wires: setup -42.48 ps at SS (TNS -1.15 ns), hold
-17.81 ps at FF (TNS -0.18 ns), 81 router violations. The final database
has 43,367 cells other than taps, fillers and decaps, 5,731 of them SLVT
(13.2%).

Sign-off of tile-route-12 (``signoff run signoff/hb_tile.toml -j 8`` in the
``make signoff`` clone, 24 minutes; summary in
``runs/tile_route_12_signoff.txt``): SIGNOFF FAIL, 20 groups passed, among
them gatesim (20 of 20), bench, coverage, mutants, equivalence, crossings,
sdc, and ir (0.55% on VDD and 0.86% on VSS against 1%, fed at the M5 supply
pins only, an estimate with the SRAMs at 5 mW). The clone has no lock
folder beside it, so the lock group was not compared there; ``make test``
compares it.

- slack: setup -36.9 ps at SS on 523 of 25,542 endpoints (-6.36 ns in
  all), the worst from ``u_interp``'s accumulator to its product sums;
  output setup -16.8 ps on ``bank_rdata[40]``; hold -8.2 ps at FF in both
  modes on 2 endpoints (a scan link into the load buffer's entry).
- electrical: 19 pins over the 320 ps slew limit at SS (worst 332.4 ps, in
  ``u_reorder``).
- clocks: one register, ``u_bank_side/bank[0].read_taken``, with 136.1 ps
  of clock slew at TT (limit 60) and 65.3 ps of port skew at SS (limit
  46.9 ps); it hangs on a clone of the bank's clock gate
  (``clone_1_u_bank_side/bank[0].u_gate/u_icg``). The clone is made in
  the tree stage: its net is among the clock nets that the tree builder
  lists first (61 sinks), and no earlier database holds it.
- routing, drc, lvs: the router's violations in ``u_reorder`` at x = 133 to
  147 um, y = 40 to 55 um (37 shorts in the routing check, 24 deck markers
  of M4 bends and spacing, 16 LVS shorts).
- record: timed endpoints and wire length moved beyond 2% of the recorded
  figures (tile-route-10-eco's). The slack, parasitics, size, routing,
  constrained and exceptions groups were run again with ``--record``, and
  ``runs/signoff.csv`` holds tile-route-12's figures since.

Against tile-route-10-eco, the last tile signed off before the mended RTL
(setup -24.8 ps, hold -15.2 ps, 3 router markers), this tile has had no
ECO round: the extracted final stage read -42.5 ps where the sign-off reads
-36.9 ps.

tile-route-13 and tile-route-14: port buffers and output registers
------------------------------------------------------------------

Flat timing of top-route-20 with tile-route-12 read -298.8 ps at SS from
``u_tile0/u_bank_side/bank[0].data[40]`` into a crossbar's response
register. The tile's port buffer ``output654`` (``BUFx6f``) stood at
x = 30 um, 156 um from its pin, so it drove 41.7 fF and 6.05 kohm of wire
inside the tile and then the top's 59.9 fF and 3.05 kohm, and the stage
after it took 698 ps. Against the tile's hand-off view the top read 201 ps
there, so the view's output arc did not carry that resistance. A probe of
tile-route-12's databases found the same for ``bank_rdata[20]`` and
``[28]``, and 8 of 836 port buffers more than 50 um from their pins
after global placement, which left them there. A port and its buffer form
a two-pin net, so the placer can put the buffer anywhere between the pin
and the logic at the same wire length.

tile-route-13 (6b42534) moved every port buffer onto its pin after global
placement. After detailed placement no port buffer stood more than 2.3 um
from its pin. On the global routes setup was -27.5 ps, now on those three
outputs: the registers themselves (``bank[0].data[20]``, ``[28]`` and
``[40]``) stood beside the SRAM at x = 28 um, and their inverters drove the
156 um wire. They were the only three of the bank's 64 read data
registers there, and the tree builder again cloned the bank's clock gate,
61 registers on the clone and these three on the original, as on
tile-route-12. The run was stopped after its global route.

tile-route-14 (23d0c6a) also moves each output register and its chain of
inverters or buffers beside its port buffer when it stands more than
20 um away: 6 cells, those three registers and their inverters.

tile-route-14 ran in ``make signoff`` (23d0c6a, 8 threads; the top beside
it at 7). After detailed placement every port buffer stood within 2.3 um
of its pin. The tree builder cloned no clock gate.

    ==============================  ================  ================
    figure                          tile-route-12     tile-route-14
    ==============================  ================  ================
    setup, global routes (SS)       -13.8 ps          -3.1 ps
    hold, global routes             -12.6 ps          +2.6 ps
    router violations, round 20     81                194
    setup, sign-off (SS)            -36.9 ps, 523     -31.8 ps, 51
    hold, sign-off                  -8.2 ps (FF), 2   -23.9 ps (SS), 87
    pins over the slew limit        19                0
    ==============================  ================  ================

The detailed route took 155 minutes, from 35,014 violations after round 0
to 179 after round 16, 718 after round 17 and 194 after round 20. After
round 15, 128 of its 191 violations lay at x = 140 to 150 um, y = 40 to
55 um in ``u_reorder``, the spot of tile-route-12's. The M5 strap pairs
there stand every 2.16 um across the whole logic area, and the placed
cell density in that spot (54 to 62% in 10 um squares) is that of the
rest of ``u_reorder``, so neither explains it; the cause is still open.

Sign-off (``signoff run signoff/hb_tile.toml -j 4``, 37 minutes, beside
the top's route): SIGNOFF FAIL, 21 groups passed, the record group among
them (within 2% of tile-route-12's figures).

- electrical failed only on its pending row, which no longer matches a
  miss: no pin is over the slew limit.
- slack: setup -31.8 ps at SS on 51 of 25,540 endpoints (-0.55 ns),
  ``u_interp``'s accumulator to its product sums; hold -23.9 ps at SS,
  -16.4 ps at TT and -17.4 ps at FF on 87, 64 and 115 endpoints, from
  ``ld_data`` into the load buffer's spare entry. The inputs' hold counts
  from a reference register (``u_tap_class/slot[5].position[6]``, clocked
  at 348.4 ps early at SS) plus the 20 ps credit, and the spare entry's
  gated branch is clocked at 407.5 ps late.
- clocks: ``u_bank_side/bank[0].read_taken`` has 157.9 ps of clock slew at
  TT and 66.0 ps of port skew at SS. The tree builder hung it on a leaf
  buffer 41 um away, in the row above the bank SRAMs, with three
  registers at x = 27 um; it stood at the same place before the tree.
- routing, drc, lvs: 195 router violations, 56 deck markers beyond a stock
  block's (M4 bends and spacings, V3 spacings) and 23 LVS shorts, nearly
  all in the spot above.

The final extracted stage read setup -31.8 ps at SS and hold +0.3 ps; the
design area is 9,027 um2 (64%).

tile-route-15: the u_reorder spot's capacity cut on the global route
--------------------------------------------------------------------

tile-route-15 (built at e4810ff, 8 threads, from the clock tree stage of
tile-route-14's flow, rebuilt from synthesis at dadfe6f) cuts the global
route's capacity at x = 125 to 170 um, y = 35 to 60 um by a further 30% on
M2 and M3 and 20% on M4 (8da93db, ``flow/hb_tile/global_route.tcl``).
Counting the guides in 5 um squares against the raw tracks of each layer,
the global route of that rebuild without the cut filled M2, M3 and M4 together there up to
274% (77 to 102%, 55 to 93% and 53 to 90%), where no square outside held
more than 241%, and M5 carried 6% of the tile's wiring. A trial route of
the clock tree stage with the cut took the spot to 57 to 79%, 45 to 73%
and 42 to 80%, M5 to 13.5% and the wire 3.5% longer; a cut on the whole
tile (M2 and M3 by 0.2, M4 by 0.1) took the spot only to 82 to 98% on M2.

The global route overflowed nowhere, with 434,825 um of wire (419,582
without the cut) and M5 at 12.7%; setup -1.4 ps and hold +2.8 ps after its
repairs (tile-route-14: -3.1 ps and +2.6 ps). Its guides hold at most 80%,
75% and 82% of M2, M3 and M4 in the spot; the squares at x = 120 to
130 um, y = 60 um rose to 263 to 272%, and those at x = 135 um, y = 15 to
25 um hold 245 to 260%.

The detailed route (21 rounds, 180 minutes, peak 17.3 GB) went::

    round       0       1       2      3      4      5    6    7    8    9
    violations  33,387  12,379  10,828  3,879  2,030  1,419  960  779  588  451

    round       10   11   12   13   14   15   16 to 20
    violations  276  138  112  66   33   27   5

After round 5 the violations stood no longer in the spot but beside it:
352 of 1,419 at x = 120 to 130 um, y = 60 to 70 um, where the trial route
had M4 at 93 to 102%, and 266 at x = 140 to 150 um, y = 20 to 30 um. The
five left after round 20 all touch the supply grid's via stacks under the
M5 straps:

- M3 spacing between a VDD via pad and ``scan_en_gates`` at x = 140.42 um,
  y = 13.50 um (5 nm);
- M3 spacing between the VSS via pad of a strap over the bank SRAMs' column
  (the pad spans x = 47.557 to 48.043 um) and ``net187``, which runs on
  the next M3 track 17 nm from the pad's end, at x = 48.05 um, y = 0.81 um;
- three M4 shorts between the via stacks' M4 pads and ``net325_tree_2_1``
  or ``net5030`` at x = 138.3 and 140.3 um, y = 18.1 to 19.5 um.

A repair that took the wires off the 191 nets at those five places and
routed them again alone, with every other net's wires kept (the router
routes only the nets that have guides), had 1,505 violations at 60% of its
first round and was stopped; it is not in the flow.

``make metal-space`` on the tile's GDS (2 minutes 45 seconds at 2
threads) finds the two M3 gaps above and no other gap under the least
spacing of M1 to M5.

Sign-off (``signoff run signoff/hb_tile.toml -j 4``, 52 minutes, beside
the top's detailed route; excerpt in ``runs/tile_route_15_signoff.txt``):
SIGNOFF FAIL, 20 groups passed.

- routing: the five router violations above; lvs: one short, which joins
  VDD and VSS through ``net325_tree_2_1`` and ``net5030`` at the three M4
  shorts.
- drc: the deck found no marker beyond a stock block's in its 36 of 152
  windows, so the group failed only on its pending row, which is removed.
  The deck does not count the M3 gap at x = 48.05 um, since the via pad's
  end is a 34 nm edge; ``make metal-space`` does.
- electrical: 63 pins over the slew limit at SS (worst 439.6 ps at
  ``u_reorder/_31204_/A``, x = 143.7 um, y = 44.6 um, inside the cut), 13 at
  TT and 3 at FF; tile-route-14 had none.
- slack: setup -29.1 ps at SS on 43 endpoints (``u_interp``'s accumulator
  to its product sums) and -10.6 ps at ``smp_valid``; hold -21.0 ps at SS
  on 254 endpoints, from ``xreq_credit[2]`` into
  ``u_reorder/queue[2].credit_return`` and other port inputs of
  ``u_reorder``.
- clocks: ``u_bank_side/bank[0].read_taken`` on the far leaf again, 125.0 ps
  of clock slew at TT and 67.8 ps of port skew at SS.
- record: the wire length, 367,620 um, is 3.4% over the 355,650 um in
  ``runs/signoff.csv``; the file was not renewed.
