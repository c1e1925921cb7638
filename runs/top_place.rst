Top placement and trial global route
====================================

top-place-1 placed ``hb_dce`` on a die of 918.86 x 145.80 um against the views
of the 209.88 x 68.04 um tile (tile-place-1), with WNS +9.4 ps at SS. A trial
global route of that database (``make top-route-trial``, signals up to M7)
ended with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              518918        316391           60.97%             4 /  0 / 2759
    M4              519309        349569           67.31%             4 /  0 / 7598
    M6             1531478        939136           61.32%            11 /  0 / 157252
    M7             3227322        558169           17.30%             1 /  2 / 95
    Total          6974495       2690341           38.57%            22 /  4 / 167764
    [WARNING GRT-0115] Global routing finished with congestion.

Over the inner tiles M6 carried 425 to 452 nets against 1,063 tracks, as the
plan expected, so the rows themselves are not the problem. The overflow sits
at the mouths of the center column, where the four crossbars' request and
response buses (2,048 response bits per crossbar set) enter a 60 um column
on the one horizontal layer above the tiles. The congestion report's regions
lie between x = 333 and 545 um, around the column (the die center is at
459 um).

This run decided that the top needs a wider center column, or its
response registers spread into the channels beside it, before detailed
routing. top-place-2 (the taller 184.68 x 76.68 um tile, M6 capacity about
13% higher per row) was placed but not yet routed; its global route is the
next run. Not run: clock tree, detailed routing.
