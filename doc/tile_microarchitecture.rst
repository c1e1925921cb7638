Tile microarchitecture
======================

The tile (``hb_tile``) turns a stream of offset words into samples in tap
order. It reads two taps per offset word, computes and clamps each tap's
position, classifies the tap, sends its reads to the four crossbars, collects
the responses out of order, and retires the taps in order through one
interpolation and modulation lane. It also serves its two input-tile banks to
the crossbars. Everything runs on ``core_clk`` (937 ps). Every data output
comes from a register, and every data input goes straight into one. The one
exception is ``smp_ready``, which also enables the clock gate of the output
register (see "Sample output and done").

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
     - output register behind a two-entry queue, ``sts_done``
   * - ``hb_round_trip``
     - round-trip monitor (``sts_round_trip``)
   * - ``hb_bank_side``
     - the two bank SRAMs with address, write and read-data registers

Pipeline
--------

The table follows the even tap of one offset word, an integer tap, with no
contention and ``smp_ready`` high. Edge *a* is the edge at which the offset
SRAM captures the read address. The odd tap of the same word is one edge
behind from the tap register on.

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
     - held register of the response's group
     - ``hb_reorder``
   * - a+15
     - pixel written into the ring slot
     - ``hb_reorder``
   * - a+16
     - lane register (retire in tap order)
     - ``hb_reorder``
   * - a+17
     - x interpolation of both rows
     - ``hb_interp``
   * - a+18
     - y interpolation, ``acc``
     - ``hb_interp``
   * - a+19
     - modulation product, bits 23 to 15 in carry-save form and the carry
       into bit 15
     - ``hb_interp``
   * - a+20
     - rounded and saturated sample
     - ``hb_interp``
   * - a+21
     - ``smp_valid``, ``smp_data``
     - ``hb_sample_out``

So an integer sample leaves 21 cycles after its offset word is read, and 14
of those cycles are fixed by the round trip, the held register and the
interpolator. A fractional tap's four pixels are written into its corner
entry at a+14, so it leaves one edge earlier. An integer tap holds its
reorder slot from a+5 to a+16, 11 cycles, longer only when a read waits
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

* ``ld_valid`` and ``ld_offset`` go straight into two beat registers, and
  ``ld_data`` goes straight into the free entry at the write pointer. That
  entry's clock gate is enabled at every edge while the buffer has room,
  whether or not a beat is offered, so no load input reaches a clock-gate
  enable or the beat count. The beat registers tell one edge later whether
  the entry now holds an offset beat, and only then do the pointer and the
  count move.
* A bank beat lands in the same entry without moving the pointer and is
  written to its bank from there in the next cycle. While both entries hold
  offset beats that the run still needs, a spare entry takes ``ld_data`` at
  every edge instead, so a bank beat is accepted in every cycle, as the
  tile's port rule requires. Its lane is selected behind the register with
  the registered ``ld_lane``, as in the other entries. A lane select in
  front of it missed setup by 72.8 ps on the global routes, since the
  entries' gated clocks arrive about 80 ps ahead of the port registers that
  the input budget counts from.
* ``ld_ready`` is a register computed from registered state. It counts the
  beats held after the current edge plus one beat that may land at that
  edge whenever ``ld_ready`` is high, and it stays high only if one more beat
  would still fit. With one beat held, ``ld_ready`` is therefore high in
  every second cycle. A third beat is never offered.
* Words past ceil(9 P / 2) are dropped at one beat per cycle, and the unused
  words of the run's last beat are dropped with it.
* The buffer is not cleared by ``cfg_start``. The writer pauses only in the
  cycle that ``cfg_start`` is registered, so a beat that transfers from the
  edge after the top launches ``cfg_start`` is kept for the new run.

Two costs come with the registered load inputs. The free entry is clocked at
every edge while the buffer has room, which adds clock power on 256
flip-flops per tile. The count of a beat that may be in flight lowers the
rate at which a tile takes beats while it holds one. In the workload run the
block gives 5.27 samples per cycle, against 5.33 with an exact count.

The SRAM's data lasts one cycle, so the word register must be free when the
data arrives. A word is read only if the word register will be empty, or
will hold one tap that is sure to leave in the next cycle. That next-cycle
hold is predicted from the free counts as if the waiting tap were
fractional, which can cost a read slot near a full ring but never drops a
word.

Positions follow "Tap order and positions" of the interface specification.
The tile keeps (ox, oy) and their multiples by S for its current pixel and
computes pixel n+8 over three edges while the nine taps of pixel n go by. The
first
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
therefore takes the response that its source takes.

A ring slot takes its pixel one edge after the response register is read,
from a held register of the response's group. The slot's clock-gate enable
is then a register (``write_pending``). The gate is clocked about 200 ps
ahead of its 64 registers, and the same-cycle enable, which passes the
classifier's position match for the forward, missed its check by 140 ps at
the first global route of the tile. The sustained rate in the testbench
stayed at 5.27 samples per cycle.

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

The request address is read one cycle ahead in the same way. ``next_addr``
holds the address at the send pointer: at each edge it takes the entry that
the send pointer reaches at that edge, or, when no other read waits, the
address being classified, which is what a push at that edge writes into the
queue. The request register copies ``next_addr`` when it sends. The 16:1
read multiplexer therefore ends at ``next_addr``, which can sit beside the
queue, and each ``xreq_addr`` register has one local source and stays at its
east-edge pin. A read still launches at a+6, so neither the tap latency nor
the round trip of 7 changes. This costs 40 flip-flops per tile.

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

    tap_hold   = (tap_valid & slot_low) | (tap_corner & corner_low)
    slot_low   <= (slot_free < 2)        corner_low <= (corner_free < 2)
    tap_corner <= tap_valid and tap_frac of the next tap

``tap_corner`` is a register of its own in the offset front end and drives
only this gate. ``tap_frac`` also reaches the classifier, the slot status,
the tag multiplexer and the corner allocation, about 70 loads in the first
placement, and its buffer tree no longer lies in front of the allocation.
The allocation itself drives the clock-gate enables and the status bits of
the slots, but not their pixel multiplexers, which select on the slot's own
group register. A shared tap has its source's position, so it takes the
held pixel of its own group.

``slot_free`` is the exact free count after each edge. ``slot_low`` at edge
e reflects the count after edge e-1. Between those two edges at most one tap
is allocated, so a tap allocated at e+1 always finds a free slot. The cost is
two slots that the ring fills only in bursts. A tap at the classifier that
cannot be allocated holds the whole tap pipeline back to the word register.
Integer taps pass a full corner ring.

Interpolation and modulation
----------------------------

The lane computes "Sample arithmetic" of the interface specification
without rounding until the end. Each row is a linear interpolation::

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
form. Bits below 15 decide only the carry into bit 15, so the stage adds them
at once and registers that carry with bits 23 to 15 of the two rows, 19
flip-flops per channel instead of 48. The last stage adds the two 9-bit rows
and the carry and saturates to INT8.

Integer and shared taps enter the lane as group 0 with zero fractions, which
gives acc = 256 p00 through the same multipliers. With a zero select bit the
other inputs are never chosen, so the weight-0 corners need no masking.

Sample output and done
----------------------

The output register drives ``smp_valid`` and ``smp_data``. Every sample
from the interpolator is written into a two-entry queue, and the output
register copies the oldest sample that it has not shown, straight from the
interpolator when that sample is the one arriving. The output register has
its own clock gate, enabled by ``smp_ready`` or by an empty output register.

``smp_ready`` goes straight into ``ready_seen``, and its only other load is
that enable, one gate in front of the clock gate. It cannot be registered
before the output register, because a source must hold or advance its
output at the edge of the transfer itself. Everything else learns of a
transfer one edge later from three registers:

.. list-table::
   :header-rows: 1

   * - register
     - holds
   * - ``ready_seen``
     - ``smp_ready`` at the last edge
   * - ``offered``
     - ``smp_valid`` before the last edge
   * - ``candidate``
     - a sample was ready for the output register at the last edge

A transfer took place at the last edge when ``ready_seen`` and ``offered``
are both high, and the output register took a sample (``popped``) when
``candidate`` is high and ``ready_seen`` is high or ``offered`` is low. The
queue entry that was copied is released one edge late, and the output
register meanwhile reads the entry after it. The hold for the interpolator
and the retire is a register::

    hold <= (stored + pushed - popped) >= 2

It cannot count on a pop at the next edge, so it rises as soon as two
samples wait. When the matrix engine stops, the output register and the two
entries hold the three samples that can still arrive. The hold never looked
at ``smp_ready``, so registering it costs no extra entry. With ``smp_ready``
high the port carries one sample per cycle and one entry is in use. A random
test of the unit against the earlier skid-buffer version gave the same
``hold``, ``smp_valid``, ``smp_data`` and ``sts_done`` in every cycle.

``sts_done`` is high after reset. The edge that takes ``cfg_start`` loads the
run's 9 P samples into a down counter and clears ``sts_done``. The counter
counts transfers one edge late, and ``sts_done`` compares the counter with
the transfer still to be counted, so it rises one edge after the last
transfer. A tile with no pixels is done again at the fourth edge after
``cfg_start``.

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

``rst_n`` is the last stage of the top's core reset synchronizer. The tile
registers it once, as the top registers its own copy, and every other
register with a reset uses that copy synchronously. The tiles and the top
therefore enter and leave reset at the same edge, the third after the edge
that samples ``core_rst_n``. Every clock gate's enable is ORed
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
     - free entry at the write pointer
   * - spare entry, 256 bits
     - 1
     - both entries hold offset beats that the run still needs
   * - held pixel, 64 bits
     - 4
     - response read from the response register of that group
   * - reorder slot pixel, 64 bits, and slot fields
     - 32
     - ``write_pending`` (response, source response or forward one edge
       earlier), and allocation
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
   * - output register
     - 1
     - ``smp_ready`` or an empty output register
   * - output queue entries
     - 2
     - sample arriving for that entry
   * - bank read data
     - 2
     - read in the previous cycle

That is 173 clock gates at depth 16. The four response registers take
every edge without a gate, because ``xrsp_valid`` arrives from the port too
late for a gate's enable, and the held registers behind them are gated by
the registered valid instead.

Size
----

The counts come from the flow's own synthesis (``make tile-synth``: Yosys
with the kit's LVT and SLVT libraries, timing-driven ABC at 937 ps and
``fakeram_256x64`` as a macro) at ``REORDER_DEPTH`` 16. The total includes
173 clock gates and the three SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - ``hb_reorder``
     - 19,842
     - 5,724
   * - ``hb_interp``
     - 12,722
     - 561
   * - ``hb_offset_fe``
     - 3,058
     - 888
   * - ``hb_tap_class``
     - 710
     - 208
   * - ``hb_sample_out``
     - 708
     - 214
   * - ``hb_bank_side``
     - 333
     - 148
   * - ``hb_round_trip``
     - 161
     - 16
   * - ``hb_tile``
     - 77
     - 38
   * - total
     - 37,787
     - 7,797

The plan's estimate was 24,000 cells, and the tile is 57% above it, within
the limit of 48,000. Flip-flops are 21% of the cells. Most of the storage is
in ``hb_reorder``: 2,048 flip-flops hold corner pixels, 1,024 slot pixels,
1,280 the request queues with their tags and stamps, 256 the response
registers and 274 the lane register. The load buffer adds 512 in
``hb_offset_fe``, and its spare entry 256 more. Most of the logic is the multiplexing around that storage
(a 4:1 group select in front of every slot pixel, the 16:1 and 8:1 head
reads, the queue reads) and the arithmetic of the eight channels in
``hb_interp``, about 1,500 cells each. Each step of ``REORDER_DEPTH`` costs
about 1,000 cells.

We looked for storage that the function does not need:

* The modulation stage registered all 24 bits of both carry-save rows,
  although the bits below 15 decide only one carry. It now registers that
  carry and the upper nine bits of each row, which saves 152 flip-flops and
  about 500 cells in ``hb_interp``.
* The scaled pixel positions (ox S, oy S) were nine bits wide where eight
  hold 252. Yosys had already removed the constant bit, so this saved
  nothing.
* The launch stamps are as narrow as the round-trip monitor allows (five
  bits for a count that saturates at 31). Sixteen stamps per group are more
  than the reads in flight, but fewer would tie the tile to the top's
  latency.

Against these savings stand ``next_addr`` (40 flip-flops), ``tap_corner``
and a few history registers at the load and sample ports. The tile went from
38,015 to 37,787 cells.

Timing after placement
----------------------

We placed the tile through detailed placement with the project's flow and
timed it at SS with placement parasitics and ideal clocks, before and after
the changes above, with the same floorplan settings (tile height 76.68 um):

.. list-table::
   :header-rows: 1

   * - path group
     - before (ps)
     - after (ps)
   * - ``smp_ready`` to any register or clock-gate enable
     - -23.5
     - 113.1
   * - ``ld_valid`` and ``ld_offset`` to any register
     - 11.3
     - 154.4
   * - from ``tap_frac``
     - 105.6
     - 360.1
   * - allocation endpoints (slot and queue enables, slot status and pixels)
     - 35.2
     - 127.3
   * - ``xreq_addr`` outputs
     - 4.6
     - 91.9
   * - worst endpoint without ``scan_en``
     - -23.5
     - 21.5
   * - failing endpoints
     - 69
     - 0

Before the change, 7 of the 40 ``xreq_addr`` registers sat more than 30 um
from their pins (the farthest 129 um). After it, none does, and the farthest
sits 11.6 um away. The worst endpoints after the change are ``scan_en``
paths (6.5 ps), which have their own budget in the constraints. The path
from ``smp_ready`` now ends at the enable of the output register's clock
gate, and the clock tree will take some of its 113 ps, because that gate sits
near the root of its branch.

Verification status
-------------------

We linted the RTL with ``verilator --lint-only -Wall`` at depths 8, 9, 13,
16 and 24, and the block with all its tiles. The waived warnings are the
carry-outs and the low sum of the arithmetic whose carry alone is used, and
the unused high bits of the unclamped position. The project's testbench is
the reference for function. The kit's behavioural ``fakeram_256x64`` ORs
each write into the old word, and the offset SRAM rewrites its words every
half, so an RTL simulation of the tile needs a model with a plain write.
