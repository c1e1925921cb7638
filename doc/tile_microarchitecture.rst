Tile microarchitecture
======================

The tile (``hb_tile``) turns a stream of offset words into samples in tap
order. It reads two taps per offset word, computes and clamps each tap's
position, classifies the tap, sends its reads to the four crossbars, collects
the responses out of order, and retires the taps in order through one
interpolation and modulation lane. It also serves its two input-tile banks to
the crossbars. Everything runs on ``core_clk`` (937 ps) and every port is
registered as doc/interface.rst requires.

The sizing parameter is ``REORDER_DEPTH`` (default 16, valid from 8 to 24).
All figures below are for 16 unless stated.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``hb_offset_fe``
     - two-beat load buffer, offset SRAM and its half bookkeeping, word
       register, pixel and kernel counters, position and clamp stages
   * - ``hb_tap_class``
     - table of outstanding integer reads, integer, shared and fractional
       classes, read address per parity group
   * - ``hb_reorder``
     - reorder ring, corner ring, request queues with their tag FIFOs,
       credits, response registers, lane register
   * - ``hb_interp``
     - bilinear sum, modulation, rounding and saturation for 8 channels
   * - ``hb_sample_out``
     - output register with a two-entry skid buffer, ``sts_done``
   * - ``hb_round_trip``
     - round-trip monitor (``sts_round_trip``)
   * - ``hb_bank_side``
     - the two bank SRAMs with address, write and read-data registers

Pipeline
--------

The table follows the even tap of one offset word with no contention and
``smp_ready`` high. Edge *a* is the edge at which the offset SRAM captures
the read address. The odd tap of the same word is one edge behind from the
tap register on.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - a
     - offset SRAM read
     - ``hb_offset_fe``
   * - a+1
     - word register (two taps)
     - ``hb_offset_fe``
   * - a+2
     - tap register: dx, dy, m and the base 16 (ox S + kx D)
     - ``hb_offset_fe``
   * - a+3
     - integer position X >> 4 and its distance to W-1
     - ``hb_offset_fe``
   * - a+4
     - clamped x0, y0, fx, fy and the fractional flag
     - ``hb_offset_fe``
   * - a+5
     - allocation: class, reorder slot, corner entry, queue entries
     - ``hb_tap_class``, ``hb_reorder``
   * - a+6
     - request register ``xreq_*`` (round-trip edge 0)
     - ``hb_reorder``
   * - a+13
     - response register (round-trip edge 7)
     - ``hb_reorder``
   * - a+14
     - pixel written into the slot or corner entry
     - ``hb_reorder``
   * - a+15
     - lane register (retire in tap order)
     - ``hb_reorder``
   * - a+16
     - x interpolation of both rows
     - ``hb_interp``
   * - a+17
     - y interpolation, ``acc``
     - ``hb_interp``
   * - a+18
     - modulation product in carry-save form
     - ``hb_interp``
   * - a+19
     - rounded and saturated sample
     - ``hb_interp``
   * - a+20
     - ``smp_valid``, ``smp_data``
     - ``hb_sample_out``

So the first sample leaves 20 cycles after its offset word is read, and 13
of those cycles are fixed by the round trip and the interpolator. A tap holds
its reorder slot from a+5 to a+15, 10 cycles, longer only when a read waits
in a crossbar or an older tap is not yet complete. A shared tap becomes
complete at the same edge as its source, because one response writes both
slots.

Offset front end
----------------

The offset SRAM alternates read and write slots. A word (two taps) is read in
every read slot, which supplies one tap per cycle, and the load buffer writes
one word in every write slot. Both halves start writable at the run's clear.
A half becomes readable with its last word or the run's last word and
writable again after its last word has been read. The reader and the writer
act in different slots, so they never change the same half state in one
edge.

We keep these rules at the load buffer:

* ``ld_data`` goes straight into the buffer entry at the write pointer,
  behind that entry's clock gate. A bank beat also lands there, without
  moving the pointer, and is written to its bank from there in the next
  cycle.
* ``ld_ready`` is a register. It is low when the buffer holds two beats
  after the current edge, counting a beat that transfers at that edge.
* Words past ceil(9 P / 2) are dropped at one beat per cycle, and the unused
  words of the run's last beat are dropped with it.
* The buffer is not cleared by ``cfg_start``. The writer pauses only in the
  cycle that ``cfg_start`` is registered, so a beat that transfers from the
  edge after the top launches ``cfg_start`` is kept for the new run.

The SRAM's data lasts one cycle, so the word register must be free when the
data arrives. A word is read only if the word register will be empty, or
will hold one tap that is sure to leave in the next cycle. That next-cycle
hold is predicted from the free counts as if the waiting tap were
fractional, which can cost a read slot near a full ring but never drops a
word.

Positions follow "Tap order and positions" of doc/interface.rst. The tile
keeps (ox, oy) and their multiples by S for its current pixel and computes
pixel n+8 over three edges while the nine taps of pixel n go by. The first
pixel (t mod OW, t div OW) and the step (8 mod OW, 8 div OW) come from small
tables for OW up to 8. The clamp compares X >> 4 with W-1 through a
difference computed one stage earlier, so a clamped coordinate always has a
zero fraction.

Classes and sharing
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - condition at allocation
     - reads
     - pixel comes from
   * - integer
     - fx = fy = 0 and no outstanding integer read of (x0, y0)
     - one, in group {y0[0], x0[0]}
     - its own response, into its slot
   * - shared
     - fx = fy = 0 and an outstanding integer read of (x0, y0)
     - none
     - the source's response, written into both slots
   * - fractional
     - fx or fy nonzero
     - four, one per group
     - its corner entry

An integer read counts as outstanding from its allocation until its response
is written into its slot. This includes reads still waiting for a credit in
the tile's own queue, which the tile has committed to send. At most one
outstanding read exists per position, because a second tap at that position
would have been classified as shared.

The forwarding hazard arises when a shared tap is allocated at the edge that
writes its source's response. The source still reads as outstanding during
that cycle, so the new tap is classified as shared. Its source's write will
not come again, and without the forward the tap would wait forever. The slot
therefore takes the response at the allocation edge and starts complete.

Rings, queues and FIFOs
-----------------------

.. list-table::
   :header-rows: 1

   * - structure
     - depth
     - entry
     - reason
   * - reorder ring
     - ``REORDER_DEPTH``
     - status, class, source, group, m, 64-bit pixel
     - 10 cycles per tap at one tap per cycle, plus two spare slots, is 12
   * - corner ring
     - ``REORDER_DEPTH / 2``
     - fx, fy, parities, four 64-bit pixels
     - fractional taps alone are bank bound at half a tap per cycle per tile,
       so 5 entries in use plus two spare
   * - request queue and tag FIFO, per group
     - ``REORDER_DEPTH``
     - bank and word, tag, launch stamp
     - each tap in the ring has at most one read per group, so it cannot
       overflow and needs no stall term
   * - crossbar credits, per group
     - 4
     - counter
     - the crossbar's input queue

The corner ring is not sized for one fractional tap per cycle, because the
banks cannot supply that rate and each entry costs 256 flip-flops. At depth 8
it has four entries, which by the same count carry about 0.3 fractional taps
per cycle.

One ring per group serves as both the request queue and the tag FIFO. The
segment from the send pointer to the tail holds the reads still to send, and
the segment from the head to the send pointer holds the tags of reads in
flight. A tag is a slot index, or a corner index with a flag. Responses of
one group return in request order, so the head tag gives each response's
destination. We read the head tag one cycle ahead into a register, which
keeps the response path to a decode and a clock-gate enable.

A corner entry stores each pixel by parity group, and the lane swaps the
roles of p00 and p10 (and of the two rows) by the parity of x0 and y0. A
response therefore always goes to the same 64 bits of an entry, with no
multiplexer in front of the corner flip-flops.

Stall rule
----------

The corner ring's fill pointer and the reorder tail move every cycle, and no
pipeline stage can break that loop. Both pointers are one-hot, and a slot's
write enable is its pointer bit ANDed with the allocation. The allocation
itself comes from registered signals only::

    tap_hold = tap_valid & (slot_low | (tap_frac & corner_low))
    slot_low <= (slot_free < 2)        corner_low <= (corner_free < 2)

``slot_free`` is the exact free count after each edge. ``slot_low`` at edge
e reflects the count after edge e-1. Between those two edges at most one tap
is allocated, so a tap allocated at e+1 always finds a free slot. The cost is
two slots that the ring fills only in bursts. A tap at the classifier that
cannot be allocated holds the whole tap pipeline back to the word register.
Integer taps pass a full corner ring.

Interpolation and modulation
----------------------------

The lane computes "Sample arithmetic" of doc/interface.rst without
rounding until the end. Each row is a linear interpolation::

    (16 - f) p + f q = sum over i < 4 of 2^i (f[i] ? q : p)  +  p

    a   = (16 - fx) p00 + fx p10          b = (16 - fx) p01 + fx p11
    acc = (16 - fy) a + fy b

which expands to w00 p00 + w10 p10 + w01 p01 + w11 p11 exactly. Each row is
five signed rows of 8 bits, added with the sign bits inverted and one
constant bit. The three 3:2 levels and a 12-bit add take one stage, and the
same structure on 12-bit rows gives ``acc`` in the next. ``acc`` lies in
[-32768, 32512], so 16 bits hold it.

The modulation stage forms eight partial products of ``acc`` by m with the
Baugh-Wooley sign handling and adds the constant 2^14 - 255 * 2^15, which
folds in the rounding. Four 3:2 levels reduce the nine rows to carry-save
form. The last stage adds them, takes bits 23 to 15 and saturates to INT8.

Integer and shared taps enter the lane as group 0 with zero fractions, which
gives acc = 256 p00 through the same multipliers. With a zero select bit the
other inputs are never chosen, so the weight-0 corners need no masking.

Sample output and done
----------------------

The output register drives ``smp_valid`` and ``smp_data``. ``smp_ready``
only steers the output register and the two skid entries. The hold for the
interpolator and the retire is a register::

    hold <= (held + pushed) >= 3

where ``held`` counts the output register and both skid entries and
``pushed`` is a sample entering in this cycle. When the matrix engine stops,
the two samples already on their way fill the skid entries.

``sts_done`` is high after reset. The edge that takes ``cfg_start`` loads the
run's 9 P samples into a down counter and clears ``sts_done``, and it rises
one edge after the counter reaches zero. A tile with no pixels is done again
at the fourth edge after ``cfg_start``.

Round-trip monitor
------------------

Each request records a 5-bit launch stamp when it is sent. When a response
arrives, its age is the current count minus the stamp at the head of that
group's tag FIFO. The monitor keeps the largest age since ``cfg_start``. A
stamp wraps after 32 cycles, so the monitor also saturates to 31 as soon as
any group's oldest read in flight reaches an age of 31, which happens before
its stamp can wrap.

Bank side
---------

``bank_req_valid`` and ``bank_req_addr`` go straight into the address
registers (edge e+1), the SRAM reads at e+2 and the data register captures at
e+3. A bank write from the load port drives the SRAM directly from the load
buffer in the cycle after the beat, and takes that SRAM cycle if a read were
to meet it.

Reset and clock gates
---------------------

``rst_n`` is registered once, and every other register with a reset uses
that copy synchronously. The tile's ports therefore reach their reset values
one edge after the top's own registers. Every clock gate's enable is ORed
with the internal reset, so gated registers see the reset, and every test
enable is ``scan_en``. In RTL the scan chain is one register from
``scan_in`` to ``scan_out``, and scan insertion places the tile's other
registers in front of it.

.. list-table::
   :header-rows: 1

   * - gated group
     - count
     - enable
   * - load buffer entry, 256 bits
     - 2
     - beat on the port for that entry
   * - response register, 64 bits
     - 4
     - ``xrsp_valid[g]``
   * - reorder slot pixel, 64 bits, and slot fields
     - 32
     - response, source response or forward, and allocation
   * - corner entry pixel per group, 64 bits, and entry fields
     - 40
     - response for that entry and group, and allocation
   * - queue entry, address and tag
     - 64
     - allocation into that entry
   * - classifier position, 12 bits
     - 16
     - integer read into that slot
   * - lane register, two groups
     - 2
     - retire, and retire of a fractional tap
   * - tap pipeline stages, word register, interpolator stages
     - 8
     - stage advances with a valid tap
   * - output register and skid entries
     - 3
     - load of that register
   * - bank read data
     - 2
     - read in the previous cycle

That is 173 clock gates at depth 16.

Size
----

The cell counts come from Yosys 0.69 with the kit's LVT SS Liberty files
(AO, OA, SIMPLE, INVBUF, SEQ) and ``fakeram_256x64`` as a black box::

    read_liberty -lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_verilog <fakeram_256x64 stub> rtl/hb_tile.v rtl/hb_offset_fe.v ...
    synth -top hb_tile -flatten
    dfflibmap -liberty asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    abc -D 937 -liberty <the five Liberty files>
    stat -liberty <the five Liberty files>

.. list-table::
   :header-rows: 1

   * - ``REORDER_DEPTH``
     - cells
     - flip-flops
     - clock gates
   * - 8
     - 24,553
     - 5,240
     - 97
   * - 16
     - 32,697
     - 7,894
     - 173
   * - 24
     - 41,137
     - 10,618
     - 249

Cells include the clock gates and the three SRAM macros. At depth 16 flops
are 24% of the cells. The plan's estimate was 24,000 cells, and the tile is
36% above it. Most of the difference is storage:

.. list-table::
   :header-rows: 1

   * - unit (same script, not flattened)
     - cells
     - flip-flops
   * - ``hb_reorder``
     - 16,552
     - 5,684
   * - ``hb_interp``
     - 11,628
     - 705
   * - ``hb_offset_fe``
     - 2,573
     - 885
   * - ``hb_tap_class``
     - 694
     - 208
   * - ``hb_sample_out``
     - 648
     - 210
   * - ``hb_bank_side``
     - 203
     - 148
   * - ``hb_round_trip``
     - 132
     - 16
   * - ``hb_tile``
     - 39
     - 38

Of the flops in ``hb_reorder``, 2,048 hold corner pixels, 1,024 slot
pixels, 1,280 the request queues with tags and stamps, 256 the response
registers and 274 the lane register. The load buffer adds 512 in
``hb_offset_fe``. Each step of ``REORDER_DEPTH`` costs about 1,030 cells.

Timing estimate
---------------

We mapped the same RTL with ABC's buffering and sizing script and timed it
with OpenSTA at SS, 937 ps, 28 ps uncertainty, ideal clocks and no wire
load. Every register-to-register path meets. These figures are estimates
without placement:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - worst slack (ps)
   * - queue entry tags (one 64-load net that placement will buffer)
     - 118
   * - x interpolation rows
     - 142
   * - y interpolation, ``acc``
     - 142
   * - queue counts, slot status, queue clock-gate enables
     - 217 to 231

Verification status
-------------------

We linted the RTL with ``verilator --lint-only -Wall`` at depths 8, 9, 13,
16 and 24. The waived warnings are the carry-outs and the dropped low
product bits of the arithmetic, and the unused high bits of the unclamped
position. The project's testbench is the reference for function. The kit's
behavioural ``fakeram_256x64`` ORs each write into the old word, and the
offset SRAM rewrites its words every half, so an RTL simulation of the tile
needs a model with a plain write.
