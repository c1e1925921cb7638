Integration notes
=================

These notes are for the NPU top that places ``hb_dce`` between the
activation buffer and the matrix engine. Ports, registers and protocols are
specified in ``interface.rst``.

Hand-off views
--------------

``make tile-handoff`` writes the tile's hand-off to ``build/hb_tile/handoff``:
the LEF abstract, Liberty views at SS, TT and FF (``hb_tile_slow.lib``,
``hb_tile_typical.lib``, ``hb_tile_fast.lib``), the GDS, the netlist and the
SPEF. The views come from the final routed tile with its SPEF and a
propagated clock, each corner in an openroad session of its own.

The views are timed with the functional SDC, ``constraints/hb_tile.sdc``,
which goes with them as ``hb_tile.sdc``. Its ``set_driving_cell`` line is left
out when the views are written (``hb_tile_views.sdc``), because
``write_timing_model`` would add the clock port's driver to every arc. Shift
mode has no view.

``make signoff`` builds the tile to its global route and writes views of it
(``make tile-views-global-route``), in the same way, on the global routes'
parasitics. The block is placed, clocked, repaired and routed against those
views while the tile's detailed route runs, and its tree is
balanced to the clock latency that they give. The block's GDS takes in the
hand-off GDS, and the block is signed off with the hand-off views. The block itself is delivered as GDS, netlist
and SPEF (``build/hb_dce/6_final.gds``, ``6_final.v``, ``6_final.spef``) and
flat timing (``make flat-timing``), which reads the block's and the tile's
netlists and SPEFs in functional and shift mode at the slow and fast corners.
There is no LEF or Liberty view of ``hb_dce``.

Plain ``make`` runs the landing checks, which place the top against views of
the placed tile (``make tile-views``). Those views have no clock tree and are
not for hand-off.

Block port budgets
------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, in and out
     - structure inside
   * - ``ld_``
     - ``core_clk``
     - 375 ps
     - input register beside the pin, ``ld_ready`` from a register
   * - ``smp_``
     - ``core_clk``
     - 330 ps
     - the tile's registers, on the middle-channel edge of each tile
   * - ``s_axi_``, ``irq``
     - ``axi_clk``
     - 940 ps
     - registers on ``axi_clk`` at both ends
   * - ``axi_phase``
     - ``core_clk``
     - 468 ps
     - the divider's phase register
   * - ``core_rst_n``, ``axi_rst_n``
     - asynchronous
     - bounded by ``set_max_delay``
     - two-flop synchronizers

Tile port budgets
-----------------

Every data port of ``hb_tile`` meets a register beside its pin, so one set of
budgets holds in all eight placements, mirrored ones included. Of the 937 ps
period less 28 ps of setup uncertainty, the tile keeps 209 ps for a port
buffer, up to about 60 um of wire and its flop, and the top gets 700 ps for
its own register and a hop of up to 350 um to the center column (about
160 ps of buffered wire).

.. list-table::
   :header-rows: 1

   * - tile ports
     - direction
     - outside delay (max)
     - min delay
   * - ``ld_*``, ``xreq_credit``, ``xrsp_*``, ``bank_req_*``, ``cfg_*``,
       ``rst_n``
     - in
     - 700 ps
     - 20 ps
   * - ``smp_ready``
     - in
     - 500 ps
     - 0
   * - ``scan_in``
     - in
     - 500 ps
     - 0
   * - ``ld_ready``, ``xreq_*``, ``bank_rdata``, ``smp_valid``,
       ``smp_data``, ``sts_*``, ``scan_out``
     - out
     - 700 ps
     - 0
   * - ``scan_en``
     - in
     - 309 ps (600 ps inside for its tree across the tile)
     - 0

``scan_in`` is read only in shift, and its smaller budget in functional
mode leaves room for the delay that its hold needs at FF. In shift mode
every scan port has 5 ns on each side of the 10 ns shift period, and the
functional inputs keep the minimum delays above.

The inputs with a 20 ps minimum come from registers of the top, whose
tree is balanced to the tile's mean clock arrival. The top must keep them
from changing earlier than 20 ps after that arrival at every corner, which a
register's clock-to-output covers at FF. The inputs that come straight from
the block's ports keep a minimum of 0.

Clocks and resets
-----------------

* ``axi_phase`` must come from the NPU clock controller that divides the
  fabric's AXI clock, sampled high one core edge ahead of each fabric AXI
  edge, and must alternate in functional mode.
* ``scan_en`` must be low in functional mode. In shift mode every clock gate
  is open and ``axi_clk`` equals ``core_clk``.
* Each reset must be held low for its minimum time (``interface.rst``,
  Resets). Either can be asserted alone.

Load producer
-------------

The producer sends a run's bank beats before its offset beats, writes START
before the offset beats, and rotates offset beats over the tiles. A different
rotation gives the same samples more slowly. A bank beat sent before the
last offset beat of an active run is held until the run ends, and so are the
offsets behind it, so that run never ends: the producer must not do this.
