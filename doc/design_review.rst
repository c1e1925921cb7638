Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases through it. A second
set of cases was raised later against the plan and the requirements. Every
finding below was fixed in the plan or the specification; the last column
names the test or run that covers it. Test names are runs of the block
testbench (``tb/``, ``+test=NAME``) unless stated otherwise.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A free-running AXI divider realigned at core-reset release can land
       one core cycle off the fabric's phase. A fabric write launched at T
       arrives by T + 940 ps and is captured at T + 937 ps, and a core reset
       alone in mid-read removes the block edge that completes the handshake.
     - high
     - ``axi_phase`` from the NPU clock controller is registered on
       ``core_clk`` and drives the divider's gate enable; no realignment.
       Every AXI output and ``irq`` comes from a register.
     - ``review`` (core reset during AXI traffic), ``resets`` (first access after each reset, both phases), the bench's assertion that ``axi_phase`` alternates; sign-off timing of ``s_axi_`` on ``axi_clk`` (not yet run)
   * - R2
     - START written during the bank stream makes the run active and holds
       the remaining bank beats, so the offsets behind them never arrive. A
       short run sent before START never becomes readable.
     - high
     - START arms a run. Offset beats wait for an armed run and the first
       one makes it active. Bank beats are accepted only while no run is
       active. A tile with no taps is done at once.
     - ``edges`` (START before, during and after the bank stream, offsets before START, a bank beat during a run, a run shorter than one half, tiles without pixels); Murphi model ``xbar_protocol`` and its forbidden-order variant
   * - R3
     - One tile's half sent as 32 beats in a row ties the port to one beat
       per 8 cycles, about 1 tap per cycle for the block.
     - high
     - Offset beats rotate over the tiles, each tile buffers two beats, and
       the port holds only when the target tile is full. The interface
       specification states the order.
     - ``workload`` (rotating order, 5.32 samples per cycle); ``edges`` (non-rotating producers slower, no deadlock)
   * - R4
     - Two-entry crossbar queues with a 4 to 5 cycle credit loop carry at
       most 0.4 to 0.5 requests per cycle per tile and group, against 0.33
       needed, with no room for bank waits.
     - medium
     - Four entries per tile and group. The throughput model includes the
       credits, spare ring slots and every stage.
     - throughput model table in ``model.rst``; ``workload`` on RTL. The run on the routed netlist is not done yet.
   * - R5
     - Keeping all four corners inside the tile clamps x = 63.0 to 62.9375,
       which changes the sample and costs four reads.
     - medium
     - Clamp to [0, W-1] and [0, H-1] with a zero fraction. Corners past the
       edge have zero weight and read the wrapped address in their own group.
     - ``edges`` (clamps at every edge and corner, geometry below 64x64), ``cases`` (model case ``edges``), model unit tests
   * - R6
     - A one-core-cycle done pulse is missed half the time by ``axi_clk``,
       and a one-AXI-cycle start seen by a level-sampling core acts twice.
     - medium
     - Core events are levels held until cleared. AXI commands are taken at
       the one core edge that follows the ``axi_clk`` edge.
     - ``errors`` (run ends on both core-cycle phases with each interrupt enable, rejected STARTs), ``resets`` (resets swept across a START write and a run end)
   * - R7
     - A rotated fakeram_256x64 puts its M4 pins on a horizontal edge that
       M4 cannot enter, and turns its supply rails parallel to the M5 straps.
     - high
     - SRAMs unrotated (R0 or MY) with pin edges facing logic, banks set back
       from the east edge, gaps of 14 um or blocked.
     - tile floorplan script and ``flow/check_floorplan.tcl`` (orientation R0 or MY, pin edge facing rows; fails on a rotated SRAM). Global and detailed route of the tile are not done yet.
   * - R8
     - The outer tile's 490 wires plus the load bus fill about 78% of the M6
       tracks over the inner tile before power via stacks.
     - medium
     - Load bus and west-edge wires in the middle channel with repeater rows,
       narrow M8 straps over tiles, rows grown if the first global route
       says so.
     - trial global route of the top, run top-place-1 (``runs/top_place.rst``): 167,764 overflow, mostly on M6 over the inner tiles, cause not settled; not yet run at the final tile size
   * - R9
     - The drop along the tile's M5 straps is seen by neither level when the
       tile's analysis feeds the straps along their whole length.
     - medium
     - The tile's analysis is fed only at the planned via-stack points, and
       the SRAM rails get wide M5 straps.
     - tile power grid with supply pins at the via-stack rows and 0.504 um straps over the SRAMs; the tile IR run is not done yet
   * - R10
     - A tile whose width is a multiple of 0.048 um, placed MY, has its pins
       half a pitch off the top's tracks.
     - low
     - Width and height are 0.024 um over a multiple of 0.048 um, the height
       also a multiple of 0.54 um.
     - tile floorplan script (stops on a size off the rule); ``check_floorplan.tcl``. The detailed route of the mirrored copies is not done yet.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With START sent as a toggle, an AXI reset alone after an odd number of
       starts flips the toggle back, and the core takes it as a new start in
       mid-run. A core reset alone leaves the two copies unequal and arms a
       run that nobody asked for.
     - high
     - No toggles. A command is a level that lasts one AXI cycle and resets
       to 0, taken once by the core using the phase. A START written while
       the core is in reset is dropped and flagged.
     - ``review`` case 1, ``resets``
   * - S2
     - If core reset opened the divider's clock gate, ``axi_clk`` would run
       at the core rate during a core reset, and a write response raised and
       cleared between two fabric edges would be lost.
     - high
     - The divider's gate and its phase register take no reset, so
       ``axi_clk`` follows ``axi_phase`` whatever either reset does.
     - ``review`` case 2
   * - S3
     - A START while a run is active would overwrite the shadow
       configuration of that run and make its next offset beat start another
       one.
     - high
     - START is taken only when no run is armed or active, otherwise it sets
       START_REJECTED and changes nothing.
     - ``review`` case 3, ``errors``
   * - S4
     - The kernel origin and the modulation scalar's format were not given,
       so RTL and model could agree on a choice that the offset producer does
       not share.
     - medium
     - The specification gives the position equation (origin at the output
       pixel times the stride, no padding) and the scalar (unsigned, 128 is
       1.0), with ties rounded toward plus infinity.
     - ``review`` case 4, model unit tests

Review of the load path after the freeze
----------------------------------------

The load path's change after the freeze (spare entries, head taken on
registered state, ``doc/plan.rst``) was reviewed against the requirements,
the interface specification and the load path's description alone, with
cycle-by-cycle cases. Rates, per-tile order with the spare ahead of the
head, deadlock at run start, short runs, the port's two modes and resets
were worked through without a fault. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The description did not say that a side's spare entry goes onto the
       free bus ahead of the head. Read the other way, tile 0's beats a, b
       and c sent back to back reach the tile as a, c, b.
     - medium
     - Stated in the description. The RTL gives the spare priority, since a
       full spare closes its side to the head.
     - ``review`` case 6, a held tile's beats back to back with its side
       full; a load path in which the head passes a full spare after a long
       hold fails it (two beats swapped)
   * - L2
     - The sample ports' text still said that a held tile's beats hold the
       port, where each side now holds two beats and the other side goes on.
     - low
     - Text of the sample ports corrected.
     - none
   * - L3
     - In the open mode ``ld_ready`` can now fall with every tile ready,
       when four beats for one side come in a row at the end of a rotation,
       because a side's bus takes two cycles per offset beat. One or two
       port cycles are lost per run.
     - low
     - Stated in the port's description and rate table.
     - none
   * - L4
     - The interface said that the first offset beat accepted at the port
       makes an armed run active, and the description said the first one
       taken from the head. An AXI read in between sees ARMED where the
       interface promises ACTIVE.
     - low
     - The interface now gives the event as the RTL has it, when the beat
       leaves the port's queue.
     - none
   * - L5
     - A surplus offset beat that transfers at the edge where the run ends
       stays at the head while no run is armed or active. The next input
       tile's bank beats wait behind it, and after START it leaves as the
       new run's first offset beat, after which the bank beats are held until
       a run ends whose offsets wait behind them. This was in the load path
       before the change too.
     - medium
     - An offset beat at the head while no run is armed or active is
       dropped. The interface states that such a beat can only have been
       offered while the run was active and can transfer at the edge where
       the run ends or at the next one.
     - ``review`` case 5, five alignments from two edges before the end to
       the edge after it; on the previous load path the alignments at the
       end edge and the one after it stop with 1,023 bank beats held
