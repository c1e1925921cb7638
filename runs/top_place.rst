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

Over the inner tiles M6 carried 425 to 452 nets against 1,063 tracks, fewer
than the plan's estimate of 490. A later trial route of the same floorplan
with refined placement settings (not committed) gave 139,074 overflow, of
which 128,450 on M6, and 95% of it horizontal over the inner tiles
(x = 184 to 736 um), with almost none in the center column itself. The
global router counts only 3 M6 tracks per 0.57 um grid cell over a tile
against about 8 in the channel, and this stayed so with the power grid
removed and with the tile's M5 obstruction dropped. The overflow over the
tiles may therefore overstate the problem; its cause is not settled.

This run decided that M6 over the inner tiles, the plan's main floorplan
risk, must be understood before detailed routing: the global router's track
capacity over a tile first, then the rows' height if the overflow is real. top-place-2 (the taller 184.68 x 76.68 um tile, M6 capacity about
13% higher per row) was placed but not yet routed; its global route is the
next run. Not run: clock tree, detailed routing.
