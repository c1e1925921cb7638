Honeybee-DCE interface specification
====================================

Honeybee-DCE samples an input tile at learned, fractional positions for a
deformable 3x3 convolution. For each output pixel and kernel tap it reads an
offset and a modulation scalar, interpolates the eight INT8 channels of the
input tile bilinearly at the shifted position, scales the result and hands one
64-bit sample to the matrix engine. This document gives everything that is
seen at the ports and registers of the block (``hb_dce``) and of its hardened
tile (``hb_tile``). A testbench can be written from it alone.

All times are in cycles of ``core_clk`` (937 ps) unless stated otherwise.
"Edge" means a rising edge of ``core_clk``.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937 ps
   * - ``axi_phase``
     - in
     - 1
     - core_clk
     - phase of the fabric's AXI clock (see Clocks)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - axi_clk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 8
     - axi_clk
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, active high level
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - core_clk
     - load port handshake
   * - ``ld_addr``
     - in
     - 11
     - core_clk
     - beat kind and address
   * - ``ld_data``
     - in
     - 256
     - core_clk
     - beat payload
   * - ``smp_valid``, ``smp_ready``
     - out, in
     - 8, 8
     - core_clk
     - sample handshakes, bit t for tile t
   * - ``smp_data``
     - out
     - 512
     - core_clk
     - samples, bits ``64t+63:64t`` for tile t
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core_clk
     - scan chains

Every AXI output and ``irq`` comes straight from an ``axi_clk`` register. Every
``ld_`` and ``smp_`` output comes straight from a register, and every input of
those ports goes straight into one.

Handshakes follow the AXI rule: a transfer happens at an edge where valid and
ready are both high. A source that raises valid keeps it and the payload
unchanged until the transfer. Ready may depend on nothing that the source
drives in the same cycle.

Clocks
------

``axi_clk`` is made inside the block by a clock gate on ``core_clk``. Its
enable is a register that samples ``axi_phase`` at every edge. When
``axi_phase`` is sampled high at edge n, ``axi_clk`` rises at edge n+1 and
falls half a core period later. The NPU clock controller drives ``axi_phase``
so that it is sampled high at every second edge, one edge ahead of each rising
edge of the fabric's own AXI clock. The block's ``axi_clk`` then rises on the
same core edges as the fabric's, with a latency of exactly one core cycle from
the sampling edge.

``axi_phase`` must alternate (high, low, high, ...) in functional mode. The
gate and its enable register are not reset by either reset, so ``axi_clk``
keeps following ``axi_phase`` while either domain or both are in reset. In
scan shift (``scan_en`` high) every clock gate is open and ``axi_clk`` equals
``core_clk``.

Crossings between the domains are synchronous. A command from the AXI side
(start, clear) is a register level that lasts one ``axi_clk`` cycle. The core
takes it at the first edge after the ``axi_clk`` edge that set it. At that
edge the core's phase register still holds the low sample taken at the
``axi_clk`` edge, and the level is ignored at the second edge, where the
phase register holds a high sample. Every command is therefore taken exactly
once. A core event (done, start rejected) is a level that stays set
until the AXI side clears it, so the AXI side never misses it.

Resets
------

Each reset enters through a two-flop synchronizer in its own domain. Inside
the block every register has a synchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``core_rst_n``
     - 4 edges of ``core_clk``
     - run state (armed, active, DONE, START_REJECTED), shadow configuration,
       tiles (rings, queues, counters, round-trip monitors, offset buffers),
       crossbars, load path, sample outputs
     - AXI registers and handshakes, bank SRAM contents, ``axi_clk``
   * - ``axi_rst_n``
     - 4 rising edges of ``axi_clk`` (8 edges of ``core_clk``)
     - AXI registers to their reset values, START_DROPPED, ``irq``, every AXI
       handshake (a transfer that was in progress is dropped without a
       response)
     - the core domain, including a run in progress, its shadow
       configuration, DONE and START_REJECTED
   * - both
     - the longer of the two
     - everything above
     - bank SRAM contents

The core reset passes a two-flop synchronizer and then one register at each
level, in the top and in every tile, so that the whole core domain enters and
leaves reset at the same edge. With ``core_rst_n`` sampled low at edge n and
high at edge m, the internal core reset acts at every edge from n+3 to m+2.
The AXI reset has no such register: it is asserted from the second
``axi_clk`` edge after the one that samples ``axi_rst_n`` low until the second
``axi_clk`` edge after the one that samples it high. While a domain is in
reset, its ports accept nothing: ``ld_ready``, ``smp_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low. A transfer that completes in the cycles between a
reset input falling and the internal reset may or may not take effect. A bank
beat that transfers before ``core_rst_n`` falls is written to its banks,
unless it is still held behind an offset beat of an active run.

The load producer is reset with the core domain: it withdraws an offered beat
while ``core_rst_n`` is low. A beat that stays offered through the reset is
taken afterwards under the handshake rule, and an offset beat of the run that
the reset ended would then become the next run's first beat for its tile.

After core reset ends, the load port accepts bank beats at once and offset
beats once a run is armed. After AXI reset ends, the first AXI transfer may
start in the first cycle; ready rises no later than the third ``axi_clk``
edge after the internal reset ends.

A core reset alone does not change an AXI register. A START performed at an
``axi_clk`` edge at which the internal core reset acts, or at the first
``axi_clk`` edge at which it no longer acts, is dropped and sets
START_DROPPED. These are the ``axi_clk`` edges from the first at or after n+3
to the first at or after m+3, and START is taken again from the next one. A
START performed after ``core_rst_n`` falls and before the first of these
edges may arm a run briefly or be lost. The reset leaves no run either way,
and neither DONE nor START_DROPPED is set. A core reset in mid-run ends the
run without DONE. An AXI reset alone leaves a run in progress intact: it
finishes with the configuration that its START copied, and DONE is seen
after the AXI reset ends.

Registers
---------

AXI4-Lite, 32-bit data, byte addresses, 8-bit address. Accesses to addresses
that are not listed, unaligned ones included, get SLVERR; a write there has
no effect and a read returns 0. A write to a read-only register and a read of
CTRL get OKAY, with no effect and a value of 0. Bytes whose ``wstrb`` bit is low are not written. Reserved bits
read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - [0] START
     - W
     - 0
     - writing 1 arms a run (reads 0)
   * - 0x04
     - STATUS
     - [0] ARMED
     - R
     - 0
     - a run is armed and has seen no offset beat yet
   * -
     -
     - [1] ACTIVE
     - R
     - 0
     - a run is active
   * -
     -
     - [2] DONE
     - R/W1C
     - 0
     - a run has finished
   * -
     -
     - [3] START_REJECTED
     - R/W1C
     - 0
     - START arrived while a run was armed or active
   * -
     -
     - [4] START_DROPPED
     - R/W1C
     - 0
     - START was dropped by a core reset (see Resets)
   * -
     -
     - [5] CORE_RESET
     - R
     - 1
     - the core domain is in reset
   * - 0x08
     - IRQ_ENABLE
     - [0] DONE, [1] ERROR
     - RW
     - 0
     - ``irq`` sources
   * - 0x0C
     - IN_SIZE
     - [5:0] WIDTH_M1, [21:16] HEIGHT_M1
     - RW
     - 63, 63
     - input tile width and height, minus one
   * - 0x10
     - OUT_SIZE
     - [5:0] OUT_WIDTH_M1, [21:16] OUT_HEIGHT_M1
     - RW
     - 63, 63
     - output width and height, minus one
   * - 0x14
     - STEP
     - [1:0] STRIDE_M1, [9:8] DILATION_M1
     - RW
     - 0, 0
     - stride and dilation, minus one (1 to 4)
   * - 0x20 + 4t
     - ROUND_TRIP_t
     - [4:0]
     - R
     - 0
     - largest read round trip of tile t since the last START, in cycles

STATUS.CORE_RESET is set at every ``axi_clk`` edge at which the internal core
reset acts and cleared at the first one at which it does not. With n and m as
in Resets, it rises at the first ``axi_clk`` edge at or after n+3 and falls at
the first at or after m+3. ``irq`` is high while (DONE and IRQ_ENABLE[0]) or
((START_REJECTED or START_DROPPED) and IRQ_ENABLE[1]); it comes from a
register, one ``axi_clk`` cycle after the cause.

A write and a read that are accepted at the same ``axi_clk`` edge proceed
independently; the read returns the value from before the write. The block
accepts a new write address and data only after the previous write response
has been taken, and a new read address only after the previous read data has
been taken. AWVALID and WVALID may arrive in either order; the write is
performed at the edge where both have been seen.

Writing 1 to a W1C bit clears it with a command to the core domain. If the
core sets the same bit at the same core edge as the clear is taken, the bit
stays set, so no event is lost.

Writing to IN_SIZE, OUT_SIZE or STEP while a run is armed or active changes
only the next run, because START copies them into the core domain's shadow
registers.

Runs
----

A run samples one input tile that is already in the banks. Software writes
the geometry and then START. START is taken by the core domain and then

* if no run is armed or active: the configuration is copied into the shadow
  registers, every tile clears its per-run state and round-trip monitor, and
  the run is armed;
* otherwise: nothing changes except that START_REJECTED is set.

With START taken at edge E, the first offset beat makes the run active (ARMED
falls, ACTIVE rises) at the edge at which it leaves the head of the port. That
is the later of E+4 and the edge after its transfer, when nothing waits ahead
of it. The run ends when every tile has handed its last sample to the matrix
engine. ACTIVE falls and DONE is set at the third edge after the last
sample's transfer. A tile with no output pixels is finished as soon as the
run is armed. If every tile has output pixels, no run can end before offsets
arrive.

Output pixels are numbered n = 0 to N-1 in raster order, N = OW x OH, with
OW = OUT_WIDTH_M1 + 1 and OH = OUT_HEIGHT_M1 + 1. Pixel n is at
(ox, oy) = (n mod OW, n div OW) and is served by tile t = n mod 8. Tile t
has P_t = ceil((N - t) / 8) pixels (0 when N <= t) and T_t = 9 P_t taps.

Tap order and positions
-----------------------

Tile t handles its pixels in increasing n and, for each pixel, kernel taps
k = 0 to 8, with kx = k mod 3 and ky = k div 3. Its tap i = 9j + k belongs to
its j-th pixel, n = t + 8j.

With stride S = STRIDE_M1 + 1, dilation D = DILATION_M1 + 1, and the tap's
signed 8.4 offsets dx and dy (raw 12-bit values, one unit is 1/16 pixel), the
position in sixteenths of a pixel is

    X = 16 (ox S + kx D) + dx,    Y = 16 (oy S + ky D) + dy.

The kernel's origin is the output pixel times the stride: tap 0 with zero
offset samples (ox S, oy S). There is no padding.

Clamp: X is clamped to [0, 16 (W - 1)] and Y to [0, 16 (H - 1)], with
W = WIDTH_M1 + 1 and H = HEIGHT_M1 + 1. The integer parts are x0 = X >> 4
and y0 = Y >> 4 and the fractions fx = X & 15 and fy = Y & 15. A clamped
coordinate therefore has a zero fraction.

Classification, per tap, in tap order:

* integer: fx = 0 and fy = 0. One read, of pixel (x0, y0).
* shared: integer, and (x0, y0) equals the position of an integer tap of the
  same tile whose read has been queued in the tile and whose response has not
  yet been written into the tile. A response that arrives in the same cycle as the
  shared tap is classified counts as outstanding and is forwarded to it. No
  read.
* fractional: every other tap. Four reads, of (x0, y0), (x0+1, y0),
  (x0, y0+1) and (x0+1, y0+1), one in each parity group. A coordinate of 64
  wraps to 0, which keeps the pixel in its parity group; such a corner always
  has weight 0.

The class affects only the number of reads and so the rate. Every sample is
the same whichever class its tap gets.

Sample arithmetic
-----------------

For each channel c (bits ``8c+7:8c``, signed INT8) with corner pixels p00,
p10, p01 and p11 as listed above:

    w00 = (16 - fx)(16 - fy),  w10 = fx (16 - fy),
    w01 = (16 - fx) fy,        w11 = fx fy

    acc = w00 p00 + w10 p10 + w01 p01 + w11 p11     (signed, 17 bits)

    out = sat8( floor( (acc m + 2^14) / 2^15 ) )

m is the tap's modulation scalar, unsigned, with 128 meaning 1.0 (range 0 to
255/128). The one rounding adds half an LSB and floors, so ties round toward
plus infinity. sat8 limits to [-128, 127]. An integer or shared tap has
acc = 256 p00. With m = 128 an integer tap returns its pixel unchanged.

Sample ports
------------

Tile t's samples leave on ``smp_valid[t]``, ``smp_ready[t]`` and
``smp_data[64t+63:64t]``, in tap order, channel c in bits ``8c+7:8c``. Each
port can carry one sample per cycle. ``smp_ready`` may stay low for any time:
the tile stops taking taps when its rings are full, its reads already sent
complete normally, and nothing is lost or reordered. Other tiles go on.
Offset beats for the held tile wait inside the block, two at most for its
side (see the load port), and a further beat for that side waits at the
load port and holds the beats behind it.

Load port
---------

One beat per cycle at most. ``ld_addr[10]`` gives the kind.

.. list-table::
   :header-rows: 1

   * - kind
     - ``ld_addr``
     - ``ld_data``
   * - bank beat (``ld_addr[10]`` = 0)
     - [9:5] quad row Y, [4:0] quad column X
     - ``[64g+63:64g]``: pixel of parity group g at (2X + g[0], 2Y + g[1])
   * - offset beat (``ld_addr[10]`` = 1)
     - [2:0] tile t; [9:3] ignored
     - ``[64w+63:64w]``: word w (0 to 3) of the beat

A bank beat carries one 2x2 pixel quad. A full input tile is 1,024 bank beats
in any order. A pixel word holds channel c in bits ``8c+7:8c``.

An offset word holds two taps: the even tap in bits [31:0] and the odd tap in
[63:32]. A tap holds dx in [11:0], dy in [23:12] and m in [31:24]. Tile t's
run needs ceil(T_t / 2) words, sent in tap order in beats of four; the unused
taps and words of its last beat are ignored. The producer rotates offset
beats over the tiles: beat b of tile 0, beat b of tile 1, ... beat b of tile
7, then beat b+1, leaving out tiles that have no beat left. This order
sustains one tap per cycle in every tile. Any other order gives the same
samples more slowly.

A beat is applied (written to its banks, or handed to its tile) under these
rules:

* a bank beat is applied while no run is active (idle or armed);
* an offset beat is applied while a run is armed or active, as far as the
  addressed tile has room in its two-beat buffer and its offset SRAM. A
  side's bus carries one offset beat at a time and keeps it until its tile
  takes it, so a beat for a tile without room also holds the beats behind
  it for the other tiles of that side;
* an offset beat that cannot be applied waits inside the block. Each side
  (west tiles 0, 1, 4, 5 or east tiles 2, 3, 6, 7) holds up to two such
  beats, and a further beat for a full side waits at the head of the port
  and holds every beat behind it. Beats of one tile are always applied in
  port order;
* an offset beat that transfers while no run is armed or active is
  discarded, and so is one that is still inside the block when its run
  ends. Because ``ld_ready`` comes from a register, a beat can transfer
  after the end only if it was offered while the run was active, and then
  only at the edge where the run ends or at the next one. A run cannot end
  before it has applied every beat that it needs, so only beats beyond its
  need are lost this way, and bank beats that follow them are applied as
  usual.

``ld_ready`` comes from a register and cannot look at the beat offered in the
same cycle, so the port works in two modes:

* open: ``ld_ready`` stays high while any beat could be applied, which is
  while a run is armed and while an active run still needs offset beats (the
  block counts ceil(9 P_t / 8) beats per tile). An active run uses the exact
  mode until its beat total is summed, at the tenth edge after START is
  taken. Up to two beats can wait at the head of the port for tile room.
  ``ld_ready`` can also fall for a cycle in full rounds with room in every
  tile, because a tile that holds one beat is ready only in every second
  cycle.
* exact: otherwise an offered beat waits at the pins for one cycle, and
  ``ld_ready`` rises only if that beat's kind can be applied. Bank beats
  while no run is armed go at one per two cycles.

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
     - one per cycle in full rounds of the rotation, with a cycle lost at
       times (see open mode), and one per two cycles while active until the
       tenth edge after START is taken
   * - offset beyond the run's need
     - armed or active
     - one per two cycles, then discarded by the tile
   * - offset before START
     - idle
     - held at the pins until START is taken
   * - bank during an active run
     - active
     - held at the pins until the run ends

So the producer sends a run's bank beats before its offset beats, and writes
START before the offset beats arrive. A bank beat sent during an active run
waits until the run ends; it never blocks that run's offsets when the order
above is kept. Offset beats sent before START wait at the port until START is
taken. The producer sends no beat beyond a tile's need. One that arrives after
the run has ended is taken as the next run's first beat for its tile.

Each tile's offset SRAM has two halves of 128 words. A half becomes readable
when its last word is written or when the tile's last word of the run is
written. A beat for a half that is still being read waits until the tile has
read that half's last word.

Banks and address map
---------------------

A pixel (x, y), 0 to 63 each, is in parity group g = 2 y[0] + x[0]. Within
its group, X = x[5:1] and Y = y[5:1], the bank is b = (X[1:0] + Y[1:0]) mod 4
and the word address is {Y[4:0], X[4:2]}. The four pixels of a load quad
therefore share b and the word address.

Bank (g, b) sits in quadrant q = (g + b) mod 4. Each quadrant has an outer
tile, which holds groups 0 and 1 as its banks 0 and 1, and an inner tile,
which holds groups 2 and 3 as its banks 0 and 1:

.. list-table::
   :header-rows: 1

   * - quadrant
     - outer tile
     - inner tile
   * - 0 (NW)
     - 0
     - 1
   * - 1 (NE)
     - 3
     - 2
   * - 2 (SW)
     - 4
     - 5
   * - 3 (SE)
     - 7
     - 6

Crossbar g (one per parity group) takes read requests from all eight tiles
and serves its four banks. Each tile has a four-entry input queue in each
crossbar, with credits. Each bank grants one request per cycle,
round-robin over the tiles whose queue head addresses it: after reset the
highest priority is tile 0, and after a grant to tile i it is tile i+1.
Responses of one tile and group return in the order of its requests.

A bank write from the load port and a crossbar read never meet on one bank,
because bank beats are accepted only while no run is active and reads exist
only during one. If they did, the write would take the SRAM cycle.

Round trip
----------

A read is counted from the edge that launches the tile's request register to
the edge at which the tile's response register captures the pixel. With no
other traffic every read takes 7 cycles, whatever the tile and bank. The
specification's bound is 8. Each tile's monitor keeps the largest count since
the last START (ROUND_TRIP_t), saturating at 31.

ROUND_TRIP_t reads 0 for a read whose address is taken from the sixth edge
after START is taken (the fourth ``axi_clk`` edge after the START write) until
the tile's first response of the run is counted. A response captured at edge
r is in ``sts_round_trip`` after r+2 and in ROUND_TRIP_t for a read whose
address is taken from r+4.

Scan
----

``scan_en`` high selects shift mode: every register shifts from
``scan_in[c]`` to ``scan_out[c]`` along chain c, one bit per edge, and every
clock gate is open. Chains are inverting where the scan flop has only an
inverted output, so the bit order and polarity of each chain come from the
netlist. ``scan_en`` is low in functional mode; ``scan_out`` is then
undefined.

Tile ports (``hb_tile``)
------------------------

The tile is placed eight times; its ports are the same in each copy. Every
data input goes straight into a register and every data output comes from
one, so one set of budgets serves all placements.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset (synchronized by the top)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     - the tile's scan chain
   * - ``cfg_tile_id``
     - in
     - 3
     - the tile's index t, tied at the top
   * - ``cfg_start``
     - in
     - 1
     - one-cycle pulse: the run is armed, clear per-run state
   * - ``cfg_pixels``
     - in
     - 10
     - P_t, stable from ``cfg_start`` to the end of the run
   * - ``cfg_in_width_m1``, ``cfg_in_height_m1``
     - in
     - 6, 6
     - W - 1 and H - 1
   * - ``cfg_out_width_m1``
     - in
     - 6
     - OW - 1
   * - ``cfg_stride_m1``, ``cfg_dilation_m1``
     - in
     - 2, 2
     - S - 1 and D - 1
   * - ``sts_done``
     - out
     - 1
     - the tile has handed out every sample of the run
   * - ``sts_round_trip``
     - out
     - 5
     - round-trip monitor
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - load beat handshake; ``ld_ready`` governs offset beats only
   * - ``ld_offset``
     - in
     - 1
     - 1 for an offset beat, 0 for a bank write
   * - ``ld_bank``, ``ld_lane``, ``ld_waddr``
     - in
     - 1, 2, 8
     - bank write: local bank, 64-bit lane of ``ld_data``, word address
   * - ``ld_data``
     - in
     - 256
     - beat payload, shared by the tiles of one side
   * - ``xreq_valid``, ``xreq_addr``
     - out
     - 4, 40
     - read request per group g: bank in ``[10g+9:10g+8]``, word in
       ``[10g+7:10g]``
   * - ``xreq_credit``
     - in
     - 4
     - one pulse per freed crossbar queue entry, per group
   * - ``xrsp_valid``, ``xrsp_data``
     - in
     - 4, 256
     - read response per group, pixel in ``[64g+63:64g]``
   * - ``bank_req_valid``, ``bank_req_addr``
     - in
     - 2, 16
     - read of local bank k at word ``[8k+7:8k]``
   * - ``bank_rdata``
     - out
     - 128
     - read data of local bank k in ``[64k+63:64k]``
   * - ``smp_valid``, ``smp_ready``, ``smp_data``
     - out, in, out
     - 1, 1, 64
     - sample output

Tile timing at its ports:

* ``rst_n`` is the last stage of the top's core reset synchronizer and is
  registered once inside the tile, as the top registers its own copy.
* With ``cfg_start`` launched at edge c, the tile registers it at c+1 and
  clears its run state at c+2. ``sts_done`` and ``sts_round_trip`` are low
  after c+2. ``sts_done`` is high again after the edge that follows the last
  sample's transfer, or after c+3 with ``cfg_pixels`` = 0. The top counts
  ``sts_done`` from its value after c+3.
* A request on ``xreq_valid[g]`` is sent only when the tile holds a credit for
  group g. Each tile starts with four credits per group after reset and gets
  one back for each ``xreq_credit[g]`` pulse.
* ``xrsp_valid[g]`` may be high in any cycle; the tile always has room for a
  response to a request that it has sent.
* ``bank_rdata`` carries the word of a ``bank_req_valid[k]`` seen at edge e
  (the edge where the top's bank register launches it) after edge e+3: edge
  e+1 registers the address, edge e+2 is the SRAM read and edge e+3 registers
  the data.
* A bank write (``ld_valid`` with ``ld_offset`` low) is always accepted and
  writes lane ``ld_lane`` of ``ld_data`` into local bank ``ld_bank`` at
  ``ld_waddr``. An offset beat transfers when ``ld_valid``, ``ld_offset`` and
  ``ld_ready`` are high.
