Honeybee-DCE implementation plan
================================

Honeybee-DCE is the deformable-convolution sampler of one NPU core. For every
output pixel and 3x3 kernel tap it reads a learned offset and modulation
scalar, interpolates the eight INT8 channels of the input tile bilinearly at
the shifted position, scales the result and hands a 64-bit sample to the
matrix engine. The block is built in ASAP7 for 1.067 GHz at SS 0.63 V 100 C
as eight copies of one hardened tile (``hb_tile``) around a top level
(``hb_dce``) that holds four bank crossbars, the load path and the AXI4-Lite
registers. What is seen at the ports and registers is specified in
``interface.rst``; this document gives the structure, the floorplan, the
clocking and the sizes behind them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - contents
   * - top
     - ``hb_dce``
     - 1
     - 15,000
     - four crossbars (``hb_xbar``), load path (``hb_load_path``), AXI4-Lite
       registers and run control (``hb_regs``), clock divider
       (``hb_clock_div2``), reset synchronizers (``hb_reset_sync``)
   * - tile
     - ``hb_tile``
     - 8
     - 24,000
     - offset front end (``hb_offset_fe``), tap classifier
       (``hb_tap_class``), compaction and reorder (``hb_reorder``),
       interpolator and modulation (``hb_interp``), bank side
       (``hb_bank_side``), sample output (``hb_sample_out``), three SRAMs

SRAMs, clock gates and synchronizers sit behind wrappers
(``hb_sram_256x64`` around fakeram_256x64, ``hb_clock_gate`` around the ICG,
``hb_reset_sync``). The tile's microarchitecture is described in
``tile_microarchitecture.rst`` and the top's in ``top_microarchitecture.rst``.

Data flow
---------

Each tile streams its offsets from its own SRAM, one tap per cycle, and turns
each tap into a clamped position with 4-bit fractions. The classifier sends
one read for an integer tap, none for a tap that shares a read already in
flight, and four for a fractional tap, one to each parity group. Reads go
through the crossbar of their group to one of its four banks, which are
spread over the eight tiles. Responses come back in request order per tile
and group and fill the reorder ring. The head of the ring leaves in tap order
through the interpolator, which applies the weights, the modulation and one
rounding.

Round trip
----------

The read round trip is counted from the edge that launches the tile's
request register to the edge that captures the pixel in the tile's response
register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - request register (``xreq_*``)
     - requesting tile
   * - 1
     - crossbar input queue, four entries per tile and group
     - top
   * - 2
     - bank request register after round-robin arbitration
     - top
   * - 3
     - bank-side address register
     - bank's tile
   * - 4
     - SRAM captures the address
     - bank's tile
   * - 5
     - bank-side read-data register
     - bank's tile
   * - 6
     - response register per tile, after the group's 4:1 steering mux
     - top
   * - 7
     - response input register (``xrsp_*``)
     - requesting tile

The bound is 8 cycles, so one cycle stays free for a repeater register if
the routed top needs one. The SRAM's clock-to-output of 218 ps plus the 10%
derate of its typical-only view leaves about 650 ps for the wire from the
SRAM to the bank-side read-data register, which sits beside it.

Each hop between the center column and a tile crosses at most half the strip,
about 350 um. With buffered M6 and M7 wiring at roughly 45 ps per 100 um
(an estimate from the kit's wire resistance and repeater delay), a hop costs
about 160 ps of wire, well inside a cycle with only a register at each end.

Throughput
----------

The cycle-level model in ``model/hb_perf.py`` runs the whole read path with
the credits, queue depths, the two spare ring slots and every pipeline stage
of the RTL (``model.rst``). For a full 64x64 output it gives:

.. list-table::
   :header-rows: 1

   * - workload
     - REORDER_DEPTH
     - samples per cycle, steady
     - samples per cycle, whole run
   * - 40/50/10 mix
     - 8
     - 3.78
     - 3.64
   * - 40/50/10 mix
     - 12
     - 5.10
     - 4.85
   * - 40/50/10 mix
     - 16
     - 5.60
     - 5.34
   * - 40/50/10 mix
     - 20
     - 5.82
     - 5.53
   * - 40/50/10 mix
     - 24
     - 5.83
     - 5.58
   * - all fractional (bound 4)
     - 16
     - 3.08
     - 3.00

Depth 16 meets the required 5 with 12% margin in steady state. The RTL
testbench measures 5.27 over the whole run. All-fractional traffic stops
near 3.1 of its bank bound of 4, mostly by head-of-line blocking in the
crossbar queues.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - port, west edge
     - 937 ps
     - every tile and top register
   * - ``axi_clk``
     - clock gate in ``hb_clock_div2``, enable from ``axi_phase``
     - 1874 ps
     - generated clock on the gate output, AXI4-Lite and ``irq``
   * - shift
     - ``core_clk`` port
     - 10 ns
     - mode ``shift``, ``scan_en`` high, every clock gate open

The fabric divides its AXI clock from the same core clock, so ``axi_clk`` must
rise on the fabric's core edges. The ``axi_phase`` input is registered on
``core_clk`` and drives the enable of the divider's gate. A block edge then
follows each high sample by exactly one core cycle, and no reset can move or
stop it. The uncertainty is 28 ps for setup and 8 ps for hold on every clock.

Paths between ``core_clk`` and ``axi_clk`` are synchronous and timed. Because
``axi_clk`` samples only every second core edge, events from the core are held
levels and commands from the AXI side last one AXI cycle and are taken at the
one core edge that follows the ``axi_clk`` edge. The crossing check sees a
single clock here, so the testbench checks these crossings at every
core-cycle phase.

Each reset enters through a two-flop synchronizer in its own domain, and every
register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Core reset opens every functional clock gate, except the
divider's, so that gated registers see it. The reset inputs are asynchronous
and bounded by ``set_max_delay``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - outside delay
     - left inside
   * - ``ld_`` (load port)
     - south, under the center column
     - 375 ps in and out
     - 534 ps
   * - ``smp_`` (samples)
     - north, above each tile
     - 330 ps in and out
     - 579 ps
   * - ``s_axi_``, ``irq``
     - west
     - 940 ps in and out, on ``axi_clk``
     - 906 ps
   * - ``axi_phase``
     - west
     - 470 ps on ``core_clk`` (half a period)
     - 439 ps

The inside figures are the period less the outside delay and the 28 ps setup
uncertainty (``ld_``: 937 - 375 - 28 = 534 ps). They hold only because every
one of these ports goes straight into, or comes straight from, a register
beside the pin. The AXI outputs come from registers because 940 ps in and
940 ps out leave no time for a path from an input to an output within the
1874 ps AXI period.

The tile's ports are all registered inside the tile, so one set of budgets
serves all eight placements, mirrored ones included. The tile budgets and
their derivation are in ``integration.rst``.

Floorplan
---------

The block is a strip between the matrix engine (north) and the activation
buffer (south). The tiles stand in two rows of four, with a center column for
the top logic and a middle channel between the rows:

.. code-block:: text

    north edge: smp_ ports above their tiles
    +--------+--------+--------+--------+--------+
    | tile0  | tile1  | center | tile2  | tile3  |   R0 R0 | MY MY
    +--------+--------+ xbars  +--------+--------+   middle channel: load buses
    | tile4  | tile5  | load   | tile6  | tile7  |   MX MX | R180 R180
    +--------+--------+ regs   +--------+--------+
    south edge: ld_ port under the center column
    west edge: core_clk, axi_phase, resets, s_axi_, irq, scan

Tile size. The tile core holds its cells, taps and three SRAMs at a starting
utilization of 54%. Each fakeram_256x64 is 16.72 x 42.0 um (702 um2), so the
three take 2,107 um2. The plan's first estimate of 24,000 cells at about
0.17 um2 each gave (2,107 + 4,080) / 0.54 = 11,457 um2, or about 170 x 68 um.

The first synthesis gave 38,015 cells (run tile-synth-1 in ``runs/``), of
which 7,902 are flops, a fifth as planned. The cells are many because the
storage is large: the corner ring alone holds 2,048 pixel flops and the
reorder slots 1,024. REORDER_DEPTH moves the size most, but at depth 8 the
tile would be about 24,500 cells and the throughput model gives only 3.78
samples per cycle, under the required 5 (``model.rst``). Depth 12 is the
lowest that reaches 5 in steady state, and only 16 has margin over a whole
run, so REORDER_DEPTH stays 16 and the tile is larger than planned. The cell
area is 5,468 um2 and the taps add 75 um2, so the core needs
(5,468 + 75 + 2,107) / 0.54 = 14,167 um2.

Tile outline. At the planned height of 68.04 um this core would be 209.88 um
wide and the block 920 um long, 6.3 : 1. The height rule below allows
68.04 + k x 2.16 um, so we take 76.68 um (142 rows). The core is then
76.14 um high (a 0.27 um margin top and bottom keeps the rails inside the
die).

The RTL was frozen at commit 6a0627e, after the changes that the first
clock trees and routes of the tile called for (``runs/tile_route.rst``).
Its synthesis gives 38,061 cells, 8,069 of them flops, with 5,464.8 um2 of
cells. With 79 um2 of taps and the three SRAMs the core needs
(5,464.8 + 79 + 2,106.7) / 0.54 = 14,168 um2, so it is
14,168 / 76.14 = 186.07 um wide. The grid rule rounds that up to
186.072 um (3,876 pitches plus 0.024 um). The tile outline is therefore
186.072 x 76.68 um.

Grid rule. M4 and M5 tracks start at 0.012 um on a 0.048 um pitch at both
levels. A tile placed MY or R180 is mirrored about its own width, so its pins
stay on the top's tracks only if the width is 0.024 um more than a multiple of
0.048 um. The same holds for the height under MX, which must also be a
multiple of two 0.27 um rows (0.54 um). 76.68 um meets both rules (1,597
pitches plus 0.024, 142 rows) and so does 186.072 um; 67.5 um meets
neither.

Block size. The top's floorplan script places the tiles on multiples of
0.432 um in x and 4.32 um in y, so that mirrored copies keep their pins on
the top's tracks and their rails on its rows. From the frozen tile it takes
the largest plain channel under 10 um, 9.624 um, a center column of at
least 72 um (72.264 um on the grid) and a middle channel of 9.72 um. The
block is then 4 x 186.072 + 2 x 9.624 + 72.264 = 835.8 um long,
835.92 um on the grid, and 2 x 76.68 + 9.72 = 163.08 um high. The die is
835.92 x 163.08 um (136,322 um2), 5.13 : 1.

This is not the outline that was frozen. At the RTL freeze the center
column was 60.168 um, the width its cells need, and the die 823.824 x
163.08 um (5.05 : 1). Every detailed route at that outline left its
violations in the center column, most within 20 um of its west edge
beside the inner tiles' crossbar pins: 2,318 after eleven rounds on
top-route-10 and 2,124 after five on top-route-13. The column was widened
by 12.096 um from top-route-17 on, to leave room between the crossbars'
cells and those pins, and top-route-20 then routed to 38 violations in ten
rounds (``runs/top_route.rst``). The block therefore misses the
requirement that its outline stays as fixed at the RTL freeze, and
``signoff/pending`` lists it.

SRAMs. In each tile the three SRAMs stand unrotated (R0 or MY) along the edge
away from the middle channel, flush with it, with their M4 pin edge facing
logic beside them. Rotating one would put its M4 pins on a horizontal edge,
which M4 cannot enter, and turn its supply rails parallel to the M5 straps.
The offset SRAM sits at the outer end and the banks are set back from the
east edge, so the east-edge pins keep their M4 tracks. Gaps between SRAMs are
at least 14 um, for the tap reach, or blocked, and each pin edge leaves room
for about five hold buffers per input.

The banks stand beside the offset SRAM at the west end: offset SRAM (MY,
pins east), an 18 um channel for two pin edges, bank 0 (R0, pins west into
the channel) and bank 1 (MY, pins east into the logic). The tile routes
horizontal wires on M2 and M4 only, and 1,700 to 2,300 of them cross every
vertical line of it. Banks in the middle of the tile (30 um from the east
edge, as first planned) left those wires the 34.7 um south of the SRAMs,
and the detailed router stalled there near 24,000 violations (tile-route-5
in ``runs/tile_route.rst``). At the west end they cut off only the logic
beneath them.

Pins. The tile's 837 signal pins are frozen in ``flow/hb_tile/pin_plan.tcl``,
written by ``flow/hb_tile/freeze_pins.tcl`` from tile-route-8's pin stage:
the east-edge buses on M4 as the pin placer set them against that run's
placement, and the load bus on every third free M5 track of the south edge
from x = 20 um, clear of the straps. The pin stage places them from that
file whatever the placement, so the top is routed once against them; a port
that the file lacks stops the stage. A new plan means a new top route.

Wiring. M6 is the only horizontal layer over a tile. Each row's outer tile
sends about 490 wires (crossbar buses, configuration, status, scan, reset) over
its inner tile, against about 1,198 M6 tracks over a 76.68 um row (64 nm pitch). The load buses and the
west-edge AXI, reset and scan wires therefore run in the middle channel on
M2, M4 and M6 (about 640 tracks) with repeater rows, and the M8 straps over
tiles stay narrow so that their via stacks block few M6 tracks. The first
global route of the top decides whether the rows grow.

Repair buffers. A wire from an outer tile to the center column crosses
the inner tile, where there is no row. Repair at placement estimates every
wire at the global route's mean layer mix (20.3 ohm/um, M6 and M7 carrying
more than half of it), so that most such wires need no buffer, and a
buffer that still lands over a tile goes back along its input net to the
point next to its driver: beside the outer tile's pin, in the channel
between the two tiles, or at the center column's edge. Left to the
legalizer, such buffers went to the middle channel, and their wires came
back down over the inner tile; that was all of top-route-12's global-route
overflow (``runs/top_route.rst``, top-route-13).

Layers. Tiles route M1 to M5 and bring their supply out on M5 straps. The
top routes signals up to M7. M8 and M9 carry power only.

Floorplan checks. ``make tile-check`` and ``make top-check`` run
``flow/check_floorplan.tcl`` on the placed tile and block, which holds the
database and the flow's settings to the rules in
``flow/hb_tile/floorplan_rules.tcl`` or ``flow/hb_dce/floorplan_rules.tcl``.
The block's rules cover the outline of about 5 : 1, the tiles' order,
orientations and 1.08 um keep-outs, plain and middle channels of at most
10 um beside a center column of at least 60 um, the pin edges, the eight
scan chains, signal layers up to M7 and supply pins on M9.
``make tile-check-bad`` and ``make top-check-bad`` give each check a bad
input that it must reject (a bank SRAM turned R90, a tile moved 0.864 um
east).

Power
-----

M8 and M9 meshes cover the whole block and reach the tiles' M5 straps through
via stacks that leave M6 tracks free between them. The static IR-drop limit
of 3% of the supply is shared between the levels, because their drops add:
1% inside a tile and 2% at the top. At the typical corner's 0.7 V that is
7 mV and 14 mV.

Each SRAM is assumed to draw 5 mW at its full read rate, 7.1 mA at 0.7 V. A
0.12 um M5 strap (about 3.8 ohm/um) fed only at the top's via stacks would
drop up to 14 mV along its length, twice the tile's share. The SRAM rails
therefore get wide M5 straps, and the tile's own analysis feeds its straps
only at the planned via-stack points, so that the drop along them is counted.

Outside the tiles the top's cells hang on M1 and M2 rails, joined to
0.12 um M5 stripes that alternate VDD and VSS every 2.7 um. Each tile row gets
one M8 strap over each of the tile's supply patch rows and a VDD and VSS pair
midway between them, so no M5 stripe carries a row's current more than
about 6.4 um to an M8 strap. The stripes stop three rows from a tile, which
leaves the outermost rails of the middle channel on them. With four rows
and the patch straps alone, top-route-6's analysis read 45.6% on VSS and
4.2% on VDD (``runs/top_route.rst``).

Scan
----

Full scan uses mux-D scan flops (SDFH) swapped in after synthesis and stitched
by placement. SDFH has only an inverted output, so chains invert. Once the
clock tree is built, each chain is linked again leaf by leaf, so that
consecutive flops share a clock net and a link has no skew for hold repair
to absorb. In the tile this cut the hold buffers of the tree stage from
4,313 to 2,086 (``runs/tile_route.rst``). Each tile
has one chain; the top stitches each tile's chain and a share of its own
registers into one of eight block chains (``scan_in[7:0]``,
``scan_out[7:0]``), balanced within 10%. Clock-gate test enables are driven by
``scan_en``.

RTL freeze
----------

The RTL is frozen at commit 6a0627e. The last changes before the freeze came
from the first clock trees and routes of the tile (``runs/tile_route.rst``):
the ring slots take their pixel from a held register one edge after the
response, and the response registers lost their clock gates. At the freeze
the bench gives 5.27 samples per cycle and a round trip of 7 cycles on RTL,
coverage is 100% of lines and branches at both levels, and the mutant
scores are 90% and 85% (``hb_dce``) and 97% and 80% (``hb_tile``). The tile
outline above follows from this RTL's synthesis and stays fixed. The block
outline frozen with it, 823.824 x 163.08 um, was later widened by the
center column (see Block size). A later RTL change
needs a reason from a report, a review or a failing test, and is recorded
here with it.

Changes after the freeze:

* The load path takes its head on registered state alone, and each side
  has a spare entry for a second offset beat. The reason is top-route-10's
  timing sign-off (``runs/top_route.rst``): setup missed by up to 128.7 ps
  at SS, and every endpoint beyond 21 ps lay behind the tiles' ``ld_ready``
  outputs, in the take decision, the skid and side clock-gate enables and
  the lane registers. Those wires now reach only the tiles' ``ld_valid``
  registers. The load path grows from 2,987 to 4,951 cells in synthesis. On
  RTL the bench gives 5.29 samples per cycle and a round trip of 7 cycles,
  coverage stays at 100% of lines and branches, and the ``hb_dce`` mutant
  scores are 93% and 85%, with no survivor that the known misses in
  ``tb/README.rst`` do not already list. The synthesized netlist of
  top-route-11 passes all ten bench runs (``signoff run --only gatesim``,
  four starts each). The outlines are unchanged.
* The load path drops an offset beat that is at its head while no run is
  armed or active. The reason is finding L5 of the load path's review
  (``doc/design_review.rst``): a beat beyond a run's need that transferred
  as the run ended stayed at the head and held the next input tile's bank
  beats. ``review`` case 5 of the bench fails on the previous RTL and
  passes on this one, and the other bench runs give the same figures
  (5.29 samples per cycle, round trip 7, all-fractional 2.945). Coverage
  stays at 100% of lines and branches, and the ``hb_dce`` mutant scores at
  93% and 85%, with the same five survivors as before. The synthesized
  netlist of top-route-12 passes all ten bench runs (``signoff run --only
  gatesim``, four starts each), and the four-state reset check passes.
* The tile's load buffer has a spare entry that takes ``ld_data`` while
  both entries hold offset beats that the run still needs. The reason is a failing test: a bank write that landed
  then was written from an entry holding an offset beat, which breaks the
  tile's port rule that a bank write is always accepted. The top sends bank
  beats only while no run is active, so the block as built never gave that
  input. The tile port bench (``tb/tile``) fails on the previous RTL and
  passes on this one. The tile's outline stays at 186.072 um, now fixed in
  ``flow/hb_tile/settings.tcl``, since its width is no longer taken from
  the synthesized area.
* The register block drops START also while the core domain's own reset
  register shows the internal core reset, not only while STATUS.CORE_RESET
  shows it. The reason is a failing test: a START performed at the first
  ``axi_clk`` edges of the internal core reset was taken by the core inside
  its reset and lost, with no START_DROPPED. The ``resets`` run of the
  bench fails on the previous RTL and passes on this one.
