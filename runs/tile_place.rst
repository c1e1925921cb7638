Tile placement
==============

tile-place-1
------------

The first synthesis of ``hb_tile`` gave 38,015 cells with 7,902 flops
(20.8%), against the plan's 24,000. The flops are where the plan expected
them, a fifth of the cells; the count is high because the storage is large.
The corner ring holds 2,048 pixel flops, the reorder slots 1,024, the request
queues with their tags and launch stamps 1,280, and the load buffer 512.
``hb_reorder`` alone is 19,477 cells and ``hb_interp`` 13,310. REORDER_DEPTH 8
would bring the tile to about 24,500 cells but gives 3.85 samples per cycle
in the throughput model, under the required 5, so the depth stays at 16.

The floorplan script sized the tile from the synthesized area at 54%
utilization: (5,468.2 cells + 75.2 taps + 2,106.7 SRAMs) / 0.54 = 14,167 um2,
which at the planned height of 68.04 um gave a width of 209.88 um. Placed
timing at SS::

    worst slack max -39.2
    Startpoint: smp_ready (input port clocked by core_clk)
    Endpoint: u_sample_out/skid0[18]$_DFF_P_

74 of the 75 failing endpoints start at ``smp_ready``, which drives the skid
buffer's data muxes and clock-gate enables directly instead of a register.
The next paths were ``xreq_addr`` outputs (-0.2 ps) whose registers were
pulled 60 um from the east edge toward the request queues, and the
allocation signal ``tap_frac`` (+45 ps) with about 70 loads.

tile-place-2
------------

At 209.88 um the block strip would be about 4 x 210 + 80 = 920 um long and
6.3:1, against the specification's 5:1. The height rule allows 68.04 + k x
2.16 um, so we set 76.68 um (142 rows, 1,597 pitches plus 0.024 um). The same
area then gives 186.12 um, and the block 4 x 186.12 + 2 x 10 + 60 = 824 um by
2 x 76.68 + 10 = 163 um, 5.0:1. The taller tile also leaves about 1,198 M6
tracks per row over the inner tiles instead of 1,062.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-1
     - tile-place-2
   * - die (um)
     - 209.88 x 68.04
     - 186.12 x 76.68
   * - placed utilization
     - 60%
     - 60%
   * - WNS at SS (ps)
     - -39.2
     - -23.5
   * - TNS at SS (ns)
     - -2.30
     - -0.78

The worst path is still ``smp_ready`` into the skid buffer; the RTL now
registers it at the pin (next run). Not run yet: clock tree, hold repair,
routing.

tile-place-3
------------

The RTL then registered ``smp_ready``, ``ld_valid`` and ``ld_offset`` at the
pins, gave the allocation stall its own register and fed ``xreq_addr`` from a
register that follows the send pointer. Synthesis gave 37,787 cells (7,797
flops), the tile shrank to 184.68 x 76.68 um, and placement met timing:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-2
     - tile-place-3
   * - cells at synthesis
     - 38,015
     - 37,787
   * - die (um)
     - 186.12 x 76.68
     - 184.68 x 76.68
   * - WNS at SS (ps)
     - -23.5
     - +6.5
   * - TNS at SS (ns)
     - -0.78
     - 0.00
   * - SLVT share of cells
     - not measured
     - 14.3%

The top placed against this tile's views (top-place-2) has WNS +5.3 ps at SS
on a die of 818.64 x 163.08 um. Not run yet: clock trees, hold repair,
routing, and the top's global route at this tile size.
