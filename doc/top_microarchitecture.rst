Honeybee-DCE top-level microarchitecture
========================================

The top level ``hb_dce`` sits in the center column between the two rows of
tiles. It holds the four read crossbars, the load path, the AXI4-Lite register
block with the run control, the AXI clock divider and the reset synchronizers.
Everything runs on ``core_clk`` except the register block, which runs on
``axi_clk``.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - clock
     - job
   * - ``hb_xbar``
     - ``u_xbar0`` to ``u_xbar3``
     - ``core_clk``
     - read crossbar of one parity group, eight tiles to four banks
   * - ``hb_xbar_queue``
     - 8 per crossbar
     - ``core_clk``
     - four-entry request queue of one tile, with credit return
   * - ``hb_load_path``
     - ``u_load_path``
     - ``core_clk``
     - load port buffer, beat decode, steering to the tiles
   * - ``hb_run_control``
     - ``u_run_control``
     - ``core_clk``
     - run state, shadow configuration, ``cfg_start``, run end
   * - ``hb_regs``
     - ``u_regs``
     - ``axi_clk``
     - AXI4-Lite slave, registers, ``irq``
   * - ``hb_clock_div2``
     - ``u_clock_div2``
     - ``core_clk``
     - phase register and the clock gate that makes ``axi_clk``
   * - ``hb_reset_sync``
     - ``u_core_reset_sync``, ``u_axi_reset_sync``
     - both
     - two-flop reset synchronizers
   * - ``hb_tile``
     - ``u_tile0`` to ``u_tile7``
     - ``core_clk``
     - tiles, no parameter override, ``cfg_tile_id`` tied to t

Crossbars
---------

Crossbar g serves the read requests of group g from all eight tiles. A read
passes these registers, counted from the edge that launches the tile's request
register:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - module
   * - 0
     - tile request register (``xreq_valid``, ``xreq_addr``)
     - requesting tile
   * - 1
     - landing entry of the tile's queue
     - ``hb_xbar_queue``
   * - 2
     - bank request register and credit register
     - ``hb_xbar``
   * - 3
     - bank-side address register
     - bank's tile
   * - 4
     - SRAM read
     - bank's tile
   * - 5
     - bank-side read data register, and the decoded ``deliver`` stage here
     - bank's tile, ``hb_xbar``
   * - 6
     - response register of the requesting tile
     - ``hb_xbar``
   * - 7
     - tile response register (``xrsp_valid``, ``xrsp_data``)
     - requesting tile

A read that meets no other request takes 7 cycles, whatever the tile and bank.
The registers at edges 1, 2 and 6 connect to tile ports by wire only, because
the end tiles are about 350 um from the center. The steering mux in front of
the response register is the one exception that the stage list asks for.

Each queue has four entries:

* The landing entry takes the request wires with no logic in front of it. It
  holds by stopping its clock, through its own clock gate, and not through a
  feedback mux.
* Three stored entries form a ring with one-hot read and write pointers and a
  thermometer occupancy.
* The head is the oldest stored entry, or the landing entry when nothing is
  stored, so a request can be granted in the cycle after it lands.
* The landing entry holds only while the three stored entries are full. The
  tile then has no credit left, so no request can arrive to overwrite it.

Each bank grants one request per cycle among the queue heads that address it.
A priority mask per bank marks the tiles at or after the round-robin pointer.
The lowest masked requester wins, or the lowest requester when none is
masked. After reset the mask is all ones, so tile 0 has the highest priority,
and a grant to tile i leaves tile i+1 highest.

The granted tile number follows the bank request through a delay line of two
registers, matched to the address register and SRAM read in the bank's tile.
At edge 5 it is decoded into a one-hot ``deliver`` per tile and bank, in step
with the bank's read data register. Edge 6 loads each tile's response register
through an AND-OR of the four bank read buses. A tile's queue releases at most
one request per cycle, and every bank has the same latency, so responses of
one tile and group return in request order and carry no tag.

Credit loop
~~~~~~~~~~~

The queue returns a credit pulse from a register at the edge that grants its
head. With no bank wait, a request launched at edge 0 frees its entry at
edge 2 and the tile registers the credit at edge 3. The earliest new request
on that credit is launched at edge 4 or 5, depending on when the tile's
counter takes the credit. The loop is therefore 4 to 5 cycles plus any bank
wait W, and four credits carry up to 4/(4+W) requests per cycle per tile and
group.

Load path
---------

The load path has four register stages:

* The port register takes ``ld_valid``, ``ld_addr`` and ``ld_data`` straight
  from the pins. Its data holds by stopping its clock while ``ld_ready`` is
  low.
* The beat is decoded from the port register. A port beat that is not taken
  moves, decoded, into the skid register, and the skid beat is the head while
  it is valid.
* Each tile has its own ``ld_valid`` and ``ld_lane`` registers. Its
  ``ld_bank`` is bit 0 of its lane, because group g is stored as local bank
  g mod 2.
* Each side has one register set that feeds its tiles: 256 bits of data, the
  beat kind (``ld_offset``) and the word address (``ld_waddr``). The west
  side feeds tiles 0, 1, 4 and 5, and the east side tiles 2, 3, 6 and 7. Each
  side also has a spare entry for one offset beat, and each of these register
  sets has its own clock gate.

A bank beat at quad (X, Y) writes bank b = (X[1:0] + Y[1:0]) mod 4 of every
group at word {Y, X[4:2]}. Group g goes to quadrant (g + b) mod 4, to the
outer tile for groups 0 and 1 and the inner tile for groups 2 and 3, as local
bank g mod 2 from lane g. Every bank beat therefore writes two tiles on each
side, and it is issued as a one-cycle pulse that needs both buses.

An offset beat goes to tile ``ld_addr[2:0]`` on its side's bus, and its
``ld_valid`` stays high until the tile takes it. The bus is free again one
edge later, once ``ld_valid`` has fallen. A second offset beat for a busy
side waits in that side's spare entry, so the head can move on to the other
side. A full spare goes onto the bus as soon as the bus is free, and its
side takes nothing from the head until then, so one tile's beats stay in
port order. A side therefore carries one offset beat per two cycles, which is four
taps per cycle, or one per cycle for each of its tiles under the specified
rotation.

The head is taken on registered state alone. The tiles' ``ld_ready`` wires
cross up to half the block, and they reach only the tiles' ``ld_valid``
registers. When they also decided the take, the skid and side clock-gate
enables and the lane registers, top-route-10 missed setup on its extracted
wires by up to 128.7 ps on exactly these endpoints (``runs/top_route.rst``).

The head is taken under the rules of the load port:

* A bank beat leaves only while no run is active.
* An offset beat leaves only while a run is armed or active and the tiles have
  taken ``cfg_start``.
* The first offset beat that leaves while a run is armed makes the run active.
* An offset beat at the head while no run is armed or active is dropped. It
  can only be a beat beyond the last run's need that transferred at the edge
  where that run ended, and kept there it would hold the next input tile's
  bank beats, and after START it would reach its tile as the next run's
  first offset word.

Port acceptance
~~~~~~~~~~~~~~~

``ld_ready`` comes from a register and may not depend on the beat offered in
the same cycle. We therefore run it in two modes:

* Open: ``ld_ready`` stays high whenever any beat could be accepted. This is
  the case while a run is armed, and while an active run still needs offset
  beats, because the producer sends a run's bank beats before its offsets.
* Exact: otherwise a beat waits at the pins for one cycle. Its kind is known
  then and stays unchanged until the transfer, and ``ld_ready`` rises only if
  that kind can be accepted.

The run control counts the offset beats that a run needs. Tile t needs
ceil(9 P_t / 8) beats, and the sum takes one tile per edge after
``cfg_start``. Until the sum is known, an active run uses the exact mode.
While a run is open, up to two beats can wait in the port and skid registers
for tile room, and two more on each side, on its bus and in its spare entry.

.. list-table::
   :header-rows: 1

   * - beats
     - run state
     - port rate
   * - bank
     - armed
     - one per cycle
   * - bank
     - idle
     - one per two cycles
   * - offset, still needed by the run
     - armed or active
     - one per cycle
   * - offset beyond the run's need, or before START
     - any
     - one per two cycles, or held
   * - bank during an active run
     - active
     - held at the pins until the run ends

Register block
--------------

``hb_regs`` is an AXI4-Lite slave on ``axi_clk``. Every ``s_axi_`` output and
``irq`` comes from a register.

* AWREADY and WREADY are high while no address or data is held and no write
  response is pending. The write is performed at the edge where both address
  and data have been seen, in either order, and BVALID rises at that edge.
* ARREADY is high while no read data is pending. Read data is captured at the
  address handshake, so a write performed at the same edge is not seen.
* The full 8-bit address is decoded. Offsets that are not listed, including
  unaligned ones (0x05, say), get SLVERR. Writes to ROUND_TRIP_t and reads of
  CTRL are OKAY, with no effect and a value of 0.
* ``irq`` is registered from DONE, START_REJECTED, START_DROPPED and
  IRQ_ENABLE.

Commands and events
-------------------

A command is a register in ``hb_regs`` that is high for exactly one
``axi_clk`` cycle. It cannot last longer, because the next write waits for
the previous write response.

.. list-table::
   :header-rows: 1

   * - core edge
     - event
   * - n
     - the phase register samples ``axi_phase`` high
   * - n+1
     - ``axi_clk`` rises, the write sets the command, the phase register
       samples low
   * - n+2
     - the run control takes the command
   * - n+3
     - ``axi_clk`` rises and the command clears

The run control takes a command only at an edge where the phase register
holds a low sample. That is the first core edge after the ``axi_clk`` edge
that set it, so every command is taken exactly once. START_DROPPED is decided
in the register block from STATUS.CORE_RESET, the core reset as sampled on
``axi_clk``. A START written while that bit is high sets START_DROPPED and
sends no command.

Core events (ARMED, ACTIVE, DONE, START_REJECTED) are core registers that
``hb_regs`` reads directly. DONE and START_REJECTED stay set until a W1C
command is taken, and a set at the same edge wins over the clear.

Run control
-----------

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - E
     - START taken with no run armed or active: shadow registers loaded, ARMED
       set
   * - E+1
     - N = OW x OH registered
   * - E+2
     - ``cfg_pixels`` loaded with P_t = N div 8 + (t < N mod 8), ``cfg_start``
       high
   * - E+3
     - tiles take ``cfg_start``, offset beats may leave the head
   * - E+3 to E+10
     - offset beat total summed, one tile per edge
   * - E+7 onward
     - registered ``sts_done`` counted for the run end

A tile's ``sts_done`` shows the previous run until the second edge after it
takes ``cfg_start``, and the top registers it once more before use, so the run
end ignores it until E+7. The run ends at the first edge where the run is
active and all eight registered ``sts_done`` bits are high. ACTIVE falls and
DONE is set at that edge. Tile 0 always has a pixel, so no run can end before
its offsets arrive. The tiles' ``sts_round_trip`` outputs are registered in
the core domain and read as ROUND_TRIP_t.

Clock divider
-------------

The phase register samples ``axi_phase`` at every core edge and drives the
enable of the divider's clock gate, with ``scan_en`` as test enable. Neither
reset touches the register or the gate, so ``axi_clk`` follows ``axi_phase``
through every reset. When ``axi_phase`` is sampled high at edge n,
``axi_clk`` rises at edge n+1.

Resets
------

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - resets
   * - ``u_core_reset_sync``, two stages
     - ``core_clk``
     - nothing directly, its last stage feeds the nine registers below
   * - ``core_reset_n`` in ``hb_dce``
     - ``core_clk``
     - crossbars, load path, run control
   * - ``reset_n`` inside tile t (its ``rst_n`` input register)
     - ``core_clk``
     - tile t
   * - ``u_axi_reset_sync``, two stages
     - ``axi_clk``
     - register block

The core reset passes the two-flop synchronizer and then one more register
at each level, one in the top and one in each tile. The synchronizer's first
stage feeds only its second stage, and the second stage feeds only these nine
registers, so the crossing check sees a plain two-flop synchronizer. The
whole core domain enters and leaves reset at the same edge. When
``core_rst_n`` is sampled low at edge n, every core register, the tiles'
``smp_valid`` and ``ld_ready`` included, is cleared at edge n+3, and when it
is sampled high at edge m, the first edge out of reset is m+3. The AXI reset
has no extra register and acts at the second ``axi_clk`` edge after its
sampling edge.

The nine copies sit at their levels' own ends of the wires. The top's copy
feeds the center column, and each tile's copy sits at its east-edge pin, so
the long wire from the center to a tile runs between the synchronizer and
the tile's register with a full cycle for it.

Core reset forces every functional clock gate open (the landing entries, the
port, skid and side bus registers). The divider's gate is not forced. Payload
registers that are qualified by a valid bit have no reset. These are the queue
addresses, the bank request words, the response data, the load path data and
the tile lanes and side control. Every valid, pointer, counter and state bit
is reset.

Scan
----

``scan_out`` is tied low until scan insertion stitches the chains. Tile t
takes block chain t on ``scan_in[t]``, and its ``scan_out`` is left open for
the flow to join to the top's share of chain t. Every clock gate has
``scan_en`` as test enable, so ``axi_clk`` equals ``core_clk`` in shift.

Size
----

We synthesized the top alone with Yosys, the tiles as black boxes, against the
kit's LVT SS NLDM libraries (unzipped into ``lib/``) and with the flow's
dont-use list:

.. code-block:: text

   read_liberty -lib lib/SEQ_LVT_SS.lib
   read_verilog -lib hb_tile_stub.v
   read_verilog rtl/hb_clock_gate.v rtl/hb_reset_sync.v rtl/hb_clock_div2.v rtl/hb_regs.v rtl/hb_run_control.v rtl/hb_load_path.v rtl/hb_xbar_queue.v rtl/hb_xbar.v rtl/hb_dce.v
   hierarchy -check -top hb_dce
   synth -top hb_dce -flatten
   opt -purge
   splitnets
   rename -wire t:$_*DFF*
   dfflibmap -liberty lib/SEQ_LVT_SS.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*
   opt
   abc -D 937 -liberty lib/SIMPLE_LVT_SS.lib -liberty lib/AO_LVT_SS.lib -liberty lib/OA_LVT_SS.lib -liberty lib/INVBUF_LVT_SS.lib -liberty lib/SEQ_LVT_SS.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
   opt_clean -purge
   stat -liberty lib/SIMPLE_LVT_SS.lib -liberty lib/AO_LVT_SS.lib -liberty lib/OA_LVT_SS.lib -liberty lib/INVBUF_LVT_SS.lib -liberty lib/SEQ_LVT_SS.lib

Here ``hb_tile_stub.v`` holds the tile's ports only. The flat result is
21,617 cells, of which 5,692 are flops and 37 are clock gates. A second run
without ``-flatten`` gives the split by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - four ``hb_xbar`` with their queues
     - 17,728
     - 4,288
   * - ``hb_load_path``
     - 2,702
     - 1,116
   * - ``hb_run_control``
     - 1,115
     - 198
   * - ``hb_regs``
     - 475
     - 84
   * - clock divider, reset chain and register, clock gates, glue
     - 57
     - 6
   * - total without flattening
     - 22,077
     - 5,692

These figures are from before the freeze. The spare entries that the load
path gained after it take ``hb_load_path`` from 2,987 to 4,951 cells in the
flow's own synthesis (``doc/plan.rst``), which puts the flat count near
23,600.

The top was about 44% over the plan's 15,000 cells at the freeze, and is
about 57% over with the spare entries. Most of the difference is
the response side of the crossbars: 2,048 response flops and their 4:1
steering take about 8,000 cells, which the stage list fixes. The tile
interface leaves no smaller arrangement, because each tile has its own
response port per group.

The load path used to hold the beat kind, the word address and the local
bank once per tile. The first two are the same for every tile of a side and
the bank is a bit of the lane, so one register set per side replaced them.
This saved 54 flops and 259 cells in ``hb_load_path``. The reset structure
saved seven more flops, eight first stages against one top register. The
flat count was 21,856 cells before these changes.

Logic depth
-----------

We checked logic depth only. OpenROAD buffered the synthesized netlist
(``repair_design``) with ideal clocks, no wire load and the tiles removed.
Every path met 937 ps, with 28 ps of uncertainty:

* the crossbar arbitration loop (queue head, grant, occupancy) takes 752 ps
* the load path takes 609 ps into ``ld_ready`` and 524 ps into the tile
  ``ld_valid`` registers, before the tile ``ld_ready`` wires are added
* the offset beat sum takes 736 ps
* the AXI paths keep at least 647 ps of slack against ``axi_clk``

These are estimates before placement. Tile wires, clock skew and OCV are not
in them, and the load path margin must cover the ``ld_ready`` wire from the
far tiles.
