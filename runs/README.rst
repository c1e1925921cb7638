Runs
====

One row per run that decided something. Timing is at SS with ideal clocks
and estimated wires unless stated, and rests on the SRAM's typical-only view,
so every slack here is an estimate. Areas are die areas.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile-place-1
     - ba4bdd6
     - hb_tile
     - detailed placement
     - -39.2
     - -2.30
     - -0.8 (FF, not repaired)
     - not routed
     - not routed
     - 14,280 (209.88 x 68.04)
   * - tile-place-2
     - ba4bdd6, tile height 76.68 um
     - hb_tile
     - detailed placement
     - -23.5
     - -0.78
     - not measured
     - not routed
     - not routed
     - 14,272 (186.12 x 76.68)
   * - top-place-1
     - 61453cc
     - hb_dce
     - detailed placement, trial global route
     - +9.4
     - 0.00
     - not measured
     - 167,764 (M6 157,252)
     - not routed
     - 133,970 (918.86 x 145.80)
   * - tile-place-3
     - 5eb7863 (ci-1)
     - hb_tile
     - detailed placement
     - +6.5
     - 0.00
     - not measured
     - not routed
     - not routed
     - 14,161 (184.68 x 76.68)
   * - top-place-2
     - 5eb7863 (ci-1)
     - hb_dce
     - detailed placement
     - +5.3
     - 0.00
     - not measured
     - not routed
     - not routed
     - 133,502 (818.64 x 163.08)
   * - tile-route-1
     - 5eb7863 RTL, scripts of 0827b28
     - hb_tile
     - global route (detailed route stopped)
     - -140.6 (GR)
     - -57.24
     - -53.3 (FF, not repaired)
     - 0
     - not routed
     - 14,161 (184.68 x 76.68)
   * - tile-route-2
     - 3df0ea6 to ce1b828
     - hb_tile
     - global route
     - -30.7 (tree)
     - -0.11
     - -21.0 (FF, tree)
     - 51, then 0 at a 10% reserve
     - not routed
     - 14,261 (185.976 x 76.68)
   * - tile-route-3
     - 6a0627e
     - hb_tile
     - clock tree
     - +0.9 (tree)
     - 0.00
     - -7.3 (FF, tree)
     - not routed
     - not routed
     - 14,268 (186.072 x 76.68)
   * - tile-route-4
     - 6a0627e RTL, scripts of e89995b
     - hb_tile
     - detailed route stopped after two rounds, fill, GDS, hand-off views, sign-off
     - -279.8 (signoff, SS)
     - -22.42
     - -84.0 (FF)
     - 0
     - 31,226 router markers, 2,545 deck
     - 14,268 (186.072 x 76.68)
   * - top-route-1
     - 423ec59, tile views of tile-place-3
     - hb_dce
     - global route (detailed route stopped in its first round)
     - -107.2 (GR)
     - -2.79
     - -50.5 (GR, SS); -68.6 after FF repair on placement wires
     - 561 after ten rounds
     - not routed
     - 133,502 (818.64 x 163.08)
   * - flat-1
     - 423ec59
     - hb_dce with eight tile-route-4 tiles
     - flat timing in sta, top wires estimated from placement
     - -266.9 (func SS); +25.3 (func FF)
     - -122.41 (func SS)
     - -58.7 (func SS), -84.4 (func FF), -567.9 (shift SS), -410.3 (shift FF)
     - not applicable
     - not applicable
     - not applicable
   * - tile-route-5
     - e89995b (tile-route-4's global route)
     - hb_tile
     - detailed route, stopped in round 8 (not converging)
     - not timed
     - not timed
     - not timed
     - 0
     - 23,907 router violations, all under the banks
     - 14,268 (186.072 x 76.68)
   * - tile-route-6
     - 783ecba tree stage, banks still 30 um off the east edge
     - hb_tile
     - global route
     - -81.3 (GR); +3.7 (tree)
     - -31.70 (GR)
     - -80.2 (GR); -4.0 (FF, tree)
     - 0 after 30 rounds
     - not routed
     - 14,268 (186.072 x 76.68)
   * - tile-route-7
     - 783ecba, banks at the west end
     - hb_tile
     - detailed route, stopped in round 49 with 195 violations
     - -9.6 (GR); -5.7 (tree)
     - -0.58 (GR)
     - -8.1 (GR); +2.9 (FF, tree)
     - 0 after 8 rounds
     - 195 router violations (247 in the round-45 report, all but one at the load-bus pins in the south-west corner)
     - 14,268 (186.072 x 76.68)
   * - tile-route-8
     - 44a70d6 (load-bus pins spread)
     - hb_tile
     - detailed route, 12 rounds
     - -125.4 (GR, unrepaired slew)
     - -9.05 (GR)
     - -14.1 (GR)
     - 0 after 8 rounds
     - 174 router violations after round 10, none on the load bus
     - 14,268 (186.072 x 76.68)
   * - tile-route-9
     - 48ae1d3 (frozen pins, repair on the global routes)
     - hb_tile
     - detailed route, 24 rounds, fill, GDS, hand-off views, sign-off (no ECO round)
     - -48.5 (signoff, SS); -1.7 (GR)
     - -1.71 (signoff)
     - -14.4 (FF, func), -18.8 (FF, shift)
     - 0 after 8 rounds
     - 13 router markers, 6 deck markers (36 of 152 windows), 6 LVS shorts
     - 14,268 (186.072 x 76.68)
   * - top-route-2
     - 783ecba, tile views of tile-route-4
     - hb_dce
     - detailed route, stopped in round 17 (tile pins moved since)
     - -46.7 (GR); +5.0 (tree)
     - -0.92 (GR)
     - -29.4 (GR); -0.6 (FF, after 7,167 hold buffers)
     - 0 after 12 rounds
     - 161 router violations after round 16
     - 134,349 (823.824 x 163.08)
   * - top-route-3
     - 783ecba, tile views of tile-route-7's clock tree stage
     - hb_dce
     - global route
     - -114.9 (GR); -13.6 (tree)
     - -2.44 (GR)
     - -193.2 (GR); -107.9 (FF, hold repair stopped at its budget)
     - 0 after 18 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-route-4
     - 6d006c3 top scripts, tile views of tile-route-8
     - hb_dce
     - detailed route stopped after 8 rounds, fill, final stage, GDS (tile cell empty), sign-off
     - -332.4 (signoff, SS); -135.7 (final stage)
     - -4.73 (final stage)
     - -143.4 (signoff, SS); -17.1 (final stage)
     - 0 after 24 rounds
     - 886 router violations
     - 134,349 (823.824 x 163.08)
   * - top-route-5
     - d511926, tile views of tile-route-9's global route
     - hb_dce
     - global route (detailed route stopped in its first round)
     - -102.0 (GR); -15.7 (tree)
     - -0.68 (GR)
     - +0.4 (GR)
     - 8 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - tile-route-16
     - 3725c85 (8 threads), from tile-route-15's power grid stage: the supply via stacks' M3 and M4 pads on the routing tracks; ffde49d: the stacks at the router's last violations trimmed (5_3_via_trim), final stage from there
     - hb_tile
     - GDS, hand-off views, sign-off (FAIL: routing and lvs, on pending rows without a miss; record; open: slack, clocks, electrical)
     - -44.0 (sign-off, 226 endpoints); -44.0 (final, extracted); -0.9 (GR)
     - -2.29 (sign-off)
     - -1.8 (FF, sign-off, 9 endpoints), met at SS and TT; -11.1 (GR)
     - 0
     - 3 router violations (M4 shorts with supply via pads), whose 3 stacks the trim takes out; routing, LVS and DRC clean in the sign-off (own deck on the whole GDS, the flow's deck in 36 of 152 windows); ``make metal-space`` passes
     - 14,268 (186.072 x 76.68)
   * - tile-route-15
     - e4810ff (8 threads), from tile-route-14's clock tree stage rebuilt at dadfe6f: the global route's capacity cut in the u_reorder spot; finished from the detailed route
     - hb_tile
     - GDS, hand-off views, sign-off (FAIL: drc, on a pending row without a miss; electrical; record; open: routing, lvs, slack, clocks)
     - -29.1 (sign-off, 43 endpoints); -29.1 (final, extracted); -1.4 (GR)
     - -0.44 (sign-off)
     - -21.0 (SS, sign-off, 254 endpoints), -18.2 (FF)
     - 0
     - 5 router violations, all at the supply via stacks; no deck marker in 36 of 152 windows; 1 LVS short; 2 M3 gaps in ``make metal-space``
     - 14,268 (186.072 x 76.68)
   * - tile-route-14
     - 23d0c6a in ``make signoff`` (8 threads): port buffers on their pins, output registers beside them; finished from the detailed route
     - hb_tile
     - GDS, hand-off views, sign-off (FAIL: electrical, on a pending row without a miss; open: routing, drc, lvs, slack, clocks)
     - -31.8 (sign-off, 51 endpoints); -31.8 (final, extracted); -3.1 (GR)
     - -0.55 (sign-off)
     - -23.9 (SS, sign-off, 87 endpoints), -17.4 (FF)
     - 0
     - 195 router violations; 56 deck markers, 23 LVS shorts, nearly all at x = 140 to 150 um
     - 14,268 (186.072 x 76.68)
   * - tile-route-13
     - 6b42534 in ``make signoff`` (8 threads): port buffers on their pins
     - hb_tile
     - global route, then stopped
     - -27.5 (GR, bank_rdata[20]); -6.6 (tree)
     - -0.079 (GR)
     - +0.9 (GR)
     - 0
     - not routed
     - 14,268 (186.072 x 76.68)
   * - tile-route-12
     - 512aa95 in ``make signoff`` (8 threads), tile-route-11's clone, its stages through the global route kept; finished from the detailed route with 3fed4ed's final stage (ECO round stopped)
     - hb_tile
     - GDS, hand-off views, sign-off (FAIL: electrical, record; open: routing, drc, lvs, slack, clocks)
     - -36.9 (sign-off); -42.5 (final, extracted); -13.8 (GR)
     - -6.36 (sign-off)
     - -8.2 (FF, sign-off, 2 endpoints)
     - 0
     - 81 router violations; 37 shorts, 24 deck markers, 16 LVS shorts at x = 133 to 147 um
     - 14,268 (186.072 x 76.68)
   * - tile-route-11
     - 10b2eda in ``make signoff`` (8 threads), from a clean clone
     - hb_tile
     - detailed route, stopped in round 23 of 25 when the run was stopped
     - -13.8 (GR); -0.03 (tree)
     - -0.075 (GR)
     - -12.6 (GR, FF)
     - 0
     - 80 after round 22
     - 14,268 (186.072 x 76.68)
   * - tile-route-10
     - c3f070b (tile-route-9's scripts)
     - hb_tile
     - detailed route, 24 rounds, fill, GDS, hand-off views, sign-off (no ECO round)
     - -48.5 (signoff, SS); -1.7 (GR)
     - -1.71 (signoff)
     - -14.4 (FF, func), -18.8 (FF, shift)
     - 0 after 8 rounds
     - 13 router markers, 6 deck markers (36 windows), 6 LVS shorts
     - 14,268 (186.072 x 76.68)
   * - top-route-6
     - c3f070b, tile views of tile-route-10's global route
     - hb_dce
     - detailed route, 10 rounds, fill, final stage, GDS with the routed tile, sign-off
     - -207.6 (signoff, SS); -214.3 (GR); +13.7 (tree)
     - -8.15 (signoff)
     - -55.0 (signoff, SS), -65.2 (signoff, FF)
     - 6 after 30 rounds
     - 468 router markers; 34,966 deck markers beyond a stock block's in 283 of 1,411 windows
     - 134,349 (823.824 x 163.08)
   * - flat-2
     - c3f070b, top-route-6 with tile-route-10
     - hb_dce with eight tile-route-10 tiles
     - flat timing in sta, both final netlists and SPEF files
     - -207.6 (func SS); +29.0 (func FF)
     - -19.34 (func SS)
     - -55.0 (func SS), -86.8 (func FF); shift -449.9 (SS), -330.7 (FF), not understood
     - not applicable
     - not applicable
     - not applicable
   * - flat-3
     - flat-2's inputs, shift mode again with the gates' SE pins left free
     - hb_dce with eight tile-route-10 tiles
     - flat timing in sta, shift mode only
     - +507.3 (shift SS); +648.2 (shift FF)
     - 0 (shift)
     - -55.0 (shift SS), -69.1 (shift FF)
     - not applicable
     - not applicable
     - not applicable
   * - top-route-7
     - 8f68898 (AXI block fenced at the west end)
     - hb_dce
     - global route
     - -119.0 (GR); +11.4 (tree)
     - -2.60 (GR)
     - -30.1 (GR)
     - 28 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-route-8
     - 3b25f66 top scripts, top-route-7's placement
     - hb_dce
     - global route (detailed route not started)
     - -166.7 (GR); +11.2 (tree)
     - -4.00 (GR)
     - -18.0 (GR); +9.1 (FF, after 5,702 hold buffers)
     - 95 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - tile-route-10-eco
     - c3f070b scripts, tile-route-10's routed database
     - hb_tile
     - ECO round (repair on extracted wires, 24 rounds of rerouting), final stage, GDS, hand-off views
     - -16.35 (final stage, SS)
     - -0.20 (final stage)
     - -20.67 (final stage, FF)
     - not applicable
     - 3 router markers
     - 14,268 (186.072 x 76.68)
   * - top-route-9
     - c307a32 (b2691a7's grid, load path on a later clock; reverted)
     - hb_dce
     - global route
     - -144.1 (GR); +11.4 (tree)
     - -6.25 (GR)
     - -42.4 (GR); -0.2 (FF, after 7,703 hold buffers)
     - 71 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - tile-route-10-eco2
     - 41746c1 scripts, second ECO round on tile-route-10-eco
     - hb_tile
     - ECO round (20 rounds of rerouting), final stage, GDS, hand-off views
     - -66.68 (final stage, SS; a halfway clock buffer, since taken out)
     - -3.88 (final stage)
     - -40.99 (final stage, FF)
     - not applicable
     - 3 router markers
     - 14,268 (186.072 x 76.68)
   * - top-route-6b
     - c3f070b scripts with 21b77b0's detailed-route stage, top-route-6's global route
     - hb_dce
     - detailed route (6 rounds), fill, final stage, GDS, sign-off
     - -207.6 (signoff)
     - -8.20 (signoff)
     - -55.0 (signoff, SS), -65.2 (signoff, FF)
     - 6 after 30 rounds
     - 1,337 router markers, 1,335 lines in the routing check's list (top-route-6: 28,003); 82 deck markers beyond a stock block's in 283 of 1,411 windows (top-route-6: 34,966), no wire missing from the GDS
     - 134,349 (823.824 x 163.08)
   * - top-route-10
     - f120eaf scripts (b2691a7's grid), global route with 30fe0f6's options, against tile-route-10-eco's views
     - hb_dce
     - detailed route (11 rounds), fill, final stage, GDS
     - -128.65 (final stage, SS, extracted); -42.2 (GR); +11.0 (tree)
     - -1.06 (final stage); -0.13 (GR)
     - -44.35 (final stage, SS); -52.6 (GR); +7.8 (FF, after 7,491 hold buffers)
     - 12 after 30 rounds
     - 2,318 router markers
     - 134,349 (823.824 x 163.08)
   * - top-cts-1
     - dee0988 with the register tree built without the two west-edge sinks, hold repair at SS ahead of the global route, on top-route-10's placement
     - hb_dce
     - global route
     - -94.7 (GR); +14.6 (tree)
     - -0.90 (GR)
     - +4.8 (GR, SS); +8.7 (FF, after 4,249 hold buffers)
     - 2 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-cts-2
     - top-cts-1 with the phase register 100 ps ahead of the mean
     - hb_dce
     - global route
     - -28.9 (GR); +19.6 (tree)
     - -0.085 (GR)
     - +15.3 (GR, SS); +8.7 (FF, after 4,247 hold buffers)
     - 35 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-cts-3
     - top-cts-2 with the phase register 40 ps ahead of the mean and 60 ps of setup margin after the tree
     - hb_dce
     - global route
     - -33.7 (GR); +17.6 (tree)
     - -0.083 (GR)
     - +19.3 (GR, SS); +8.7 (FF, after 4,245 hold buffers)
     - 3 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-route-11
     - 21bceac's RTL (load path on registered state), de5eee6's scripts, against tile-route-10-eco's hand-off views
     - hb_dce
     - global route (ninety rounds, four hours)
     - -17.5 (GR); +55.3 (tree)
     - -0.109 (GR)
     - -12.2 (GR, SS); +7.4 (FF, after 4,863 hold buffers)
     - 119 after 90 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-eco-1
     - 3f9677a's ECO round (``eco.tcl``) on top-route-10's detailed route (not adopted)
     - hb_dce
     - stopped in the second round of the ECO's detailed route
     - -128.65 before the round (extracted)
     - -1.06 before the round
     - -44.35 before the round (SS)
     - some congestion left (incremental)
     - 21,414 after the first round (2,318 before)
     - 134,349 (823.824 x 163.08)
   * - flat-4
     - 23d0c6a, top-route-21 with tile-route-14
     - hb_dce
     - flat timing in sta, both modes, SS and FF
     - -54.8 (func, SS)
     - -4.26 (func, SS)
     - -10.1 (SS), -27.3 (FF)
     - n/a
     - n/a
     - 136,322 (835.92 x 163.08)
   * - top-route-22 with tile-route-16
     - top-route-22's database (e4810ff), GDS merged again with tile-route-16's (ffde49d)
     - hb_dce
     - GDS, sign-off with tile-route-16's hand-off views (FAIL: drc and lvs, on pending rows without a miss; levels; record, on a power figure read while the tile's report was empty; open: ir, slack, clocks, electrical)
     - -52.5 (sign-off, 31 endpoints)
     - -0.33 (sign-off)
     - met (SS), -8.7 (TT), -22.7 (FF, 500 endpoints)
     - 0
     - routing, DRC and LVS clean (own deck on the whole GDS; the flow's deck in 286 of 1,428 windows)
     - 136,322 (835.92 x 163.08)
   * - top-route-22
     - e4810ff (7 threads), top-route-21's flow rebuilt at dadfe6f against the global-route views of tile-route-14's flow: the global route's capacity cut along the center column's sides
     - hb_dce
     - detailed route (no violation after round 9), fill, final stage, GDS with tile-route-15's
     - -57.2 (final, extracted); -17.5 (GR after repair)
     - -0.37 (final)
     - +5.4 (final); -8.7 (GR after repair, SS)
     - 0
     - 0 router violations; 16 M3 gaps in ``make metal-space``, all in the tiles' GDS
     - 136,322 (835.92 x 163.08)
   * - top-route-21
     - 23d0c6a in ``make signoff`` (7 threads), against tile-route-14's global-route views: the register tree 90 ps later, hold at SS repaired on the global routes
     - hb_dce
     - detailed route of ten rounds, fill, final stage, GDS, sign-off (FAIL: levels, record; open: routing, ir, drc, lvs, slack, clocks, electrical)
     - -55.9 (sign-off, 22 endpoints); -49.0 (final, extracted); -15.3 (GR after repair)
     - -0.31 (sign-off)
     - met (SS), -7.6 (TT), -20.5 (FF, 65 endpoints)
     - 0
     - 64 router violations; 85 deck markers in 286 of 1,428 windows, 15 LVS shorts
     - 136,322 (835.92 x 163.08)
   * - top-route-20
     - 74848bb in ``make signoff`` (4 threads), against tile-route-12's global-route views
     - hb_dce
     - detailed route of ten rounds, fill, final stage; timing groups of the sign-off and flat timing with tile-route-12
     - -26.9 (sign-off timing, hand-off views); -298.8 (flat, SS); +10.7 (GR after repair)
     - -0.08 (sign-off timing)
     - -40.7 (FF, sign-off timing, 1,412 endpoints); -53.9 (flat, FF)
     - 0
     - 38 after round 9
     - 136,322 (835.92 x 163.08)
   * - top-cts-4
     - top-cts-3 with the block chains linked again by clock leaf (adopted), 3 to 4 threads
     - hb_dce
     - hold repair
     - +58.0 (tree)
     - 0 (tree)
     - +9.5 (FF, after 5,068 buffers)
     - not reached
     - not routed
     - 136,322 (835.92 x 163.08)
   * - top-cts-3
     - top-cts-2 with the registers 25 ps ahead of the tiles (adopted), 2 threads
     - hb_dce
     - hold repair
     - +58.1 (tree)
     - 0 (tree)
     - +9.0 (FF, after 7,025 buffers)
     - not reached
     - not routed
     - 136,322 (835.92 x 163.08)
   * - top-cts-2
     - top-route-19 with the west-edge sinks on a tap buffer (adopted), 2 threads
     - hb_dce
     - hold repair
     - not recorded
     - not recorded
     - -9.8 (FF, buffer budget reached)
     - not reached
     - not routed
     - 136,322 (835.92 x 163.08)
   * - top-route-19
     - top-route-18 with the fence 55 um either side of the middle channel (adopted), 2 threads
     - hb_dce
     - repaired global route
     - -0.3 (GR after repair); -86.9 (GR)
     - -0.0003 (GR after repair)
     - -20.7 (FF, buffer budget reached)
     - 0
     - not routed
     - 136,322 (835.92 x 163.08)
   * - top-route-18
     - 512aa95 in ``make signoff`` (4 threads), against tile-route-12's global-route views
     - hb_dce
     - first detailed round, stopped at 60%
     - +13.4 (GR after repair); +2.7 (GR)
     - 0 (GR after repair)
     - -9.5 (FF, buffer budget reached); -13.7 (SS, GR)
     - 0
     - 13,978 at 60% of round 0
     - 136,322 (835.92 x 163.08)
   * - top-route-17
     - RTL of 49e8829, cd3ec48's scripts with a 72 um center column (adopted), against the placed tile's views, 4 threads, detailed route 3 threads
     - hb_dce
     - detailed route, two rounds
     - +14.0 (GR after repair); +59.7 (tree)
     - 0 (GR after repair)
     - placed tile views, not judged
     - 0
     - 9,513 after round 1 (27,339 after round 0)
     - 136,322 (835.92 x 163.08)
   * - top-route-16
     - RTL of 49e8829, cd3ec48's scripts (60 um center column), against the placed tile's views, 4 threads, detailed route 3 threads
     - hb_dce
     - first detailed round, stopped at 80%
     - +1.5 (GR after repair); +61.8 (tree)
     - 0 (GR after repair)
     - placed tile views, not judged
     - 0
     - 22,504 at 80% of round 0
     - 134,349 (823.824 x 163.08)
   * - top-route-15
     - top-route-14's scripts with the center column's fence 70 um either side of the middle channel in place of 45 (a trial, not adopted), 3 to 4 threads
     - hb_dce
     - hold repair; the global route was stopped
     - +15.2 (detailed placement, +66.4 on top-route-14); +10.0 (tree, +61.6)
     - 0 (tree)
     - -3.6 (FF, after hold repair)
     - not reached
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-route-14
     - top-route-13 from the resize stage with 333ca61's removal of buffers beside a lone driving buffer, 2 threads
     - hb_dce
     - repair on the global routes and second route
     - -24.5 (GR after repair, u_tile7/scan_in; +11.9 next); +61.6 (tree)
     - -0.024 (GR after repair)
     - -20.0 (GR, SS, after repair); +9.7 (FF, after 5,506 hold buffers)
     - 0 (before and after the repair)
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-route-13
     - the placement and routing scripts of abfe747 (repair buffers off the tiles, wires estimated at the global route's layer mix; repair on the global routes and a second route in the chain), 4 threads, against tile-route-10-eco's hand-off views
     - hb_dce
     - global route (6 minutes), repair and second route (7 minutes); detailed route of five rounds (0 to 4), 3 hours 30 minutes at 6 threads
     - +13.2 (GR after repair; +5.9 before); +62.5 (tree)
     - 0 (GR)
     - -6.2 (GR, SS, after repair); +8.9 (FF, after 5,558 hold buffers)
     - 0 (before and after the repair)
     - 31,176, 12,129, 12,887, 3,542 and 2,124 after rounds 0 to 4, all of the last in the center column (top-route-10: 41,335, 20,406, 20,185, 7,260, 4,767; 2,318 after eleven)
     - 134,349 (823.824 x 163.08)
   * - top-route-12c
     - 9f5ad26's chain on top-route-12's placement with 1d7000c's tree (leaf buffers on axi_clk), 4 threads
     - hb_dce
     - global route (thirty rounds, 93 minutes)
     - +2.5 (GR); +48.6 (tree)
     - 0 (GR)
     - -6.6 (GR, SS); +7.7 (FF, after 5,124 hold buffers)
     - 8 (M5 3, M7 5)
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-route-12
     - 451d555's RTL, a67f0aa's placement with the load path out of the center column's fence, the clock tree script before 1d7000c, against tile-route-10-eco's hand-off views
     - hb_dce
     - global route (thirty rounds, 87 minutes)
     - +26.7 (GR); +48.6 (tree)
     - 0 (GR)
     - +1.4 (GR, SS); +9.4 (FF, after 5,197 hold buffers)
     - 41 after 30 rounds (M5 19, M7 21, M2 1)
     - not routed
     - 134,349 (823.824 x 163.08)
   * - top-cts-4
     - top-route-12's placement, the tree of 1d7000c (leaf buffers on axi_clk)
     - hb_dce
     - clock tree and hold
     - +48.6 (tree)
     - 0 (tree)
     - +7.7 (FF, after 5,124 hold buffers)
     - not routed
     - not routed
     - 134,349 (823.824 x 163.08)
   * - gr-repair-4
     - gr_repair.tcl on top-route-12's global route: repair, then a second full route (a trial then; in the chain from top-route-13)
     - hb_dce
     - second global route (thirty rounds)
     - +23.3 (GR)
     - 0 (GR)
     - +5.0 (GR, SS)
     - 62 (M5 28, M7 34)
     - not routed
     - 134,349 (823.824 x 163.08)
   * - gr-repair-3
     - repair on top-route-11's and top-route-12's global routes in sessions of their own, incremental and full second routes (trials)
     - hb_dce
     - second global route without rip-up rounds; the incremental route stops with GRT-0183
     - +16.8 (GR, after; +26.7 before)
     - 0 (GR, after)
     - -4.6 (GR, SS, after)
     - not judged (no rip-up rounds)
     - not routed
     - 134,349 (823.824 x 163.08)
   * - gr-repair-2
     - repair on top-cts-3's global route in a session of its own, with the tiles' route copies swapped in (not adopted)
     - hb_dce
     - stopped in the parasitics estimate (EST-0104) before any repair
     - -33.7 (GR, before)
     - -0.083 (GR, before)
     - +19.3 (GR, SS, before)
     - not reached
     - not routed
     - 134,349 (823.824 x 163.08)
   * - gr-repair-1
     - repair_design and an incremental global route on top-route-10's global route, in a session of its own (not adopted)
     - hb_dce
     - stopped in the incremental global route after 110 minutes
     - not timed
     - not timed
     - not timed
     - not reached
     - not routed
     - 134,349 (823.824 x 163.08)
   * - gr-trial-1
     - 30fe0f6's global-route options on top-route-8's tree
     - hb_dce
     - global route
     - -66.1 (GR)
     - -1.08 (GR)
     - -48.1 (GR)
     - 14 after 30 rounds
     - not routed
     - 134,349 (823.824 x 163.08)
   * - gr-trial-2
     - CUGR on top-route-8's tree (not adopted)
     - hb_dce
     - global route
     - -27.8 (GR, on routes that do not fit)
     - -0.07 (GR)
     - -22.3 (GR)
     - 22,918 nets
     - not routed
     - 134,349 (823.824 x 163.08)
   * - wires-1
     - tile-route-10-eco's final database saved after extraction
     - hb_tile
     - GDS, ``signoff --only drc``
     - not timed
     - not timed
     - not timed
     - not applicable
     - 11,966 deck markers beyond a stock block's (9,241 V1 enclosures), 6 wires missing from the GDS, against 2 and 0
     - 14,268 (186.072 x 76.68)

ci-1 is the landing check (``make test``) run on a clean clone of the
commit named.

Pictures: ``hb_tile_placed.png`` (tile-place-3, ``make tile-picture``),
``hb_tile_routed.png`` (tile-route-16, ``make tile-routed-picture``),
``hb_dce_placed.png`` (top-place-2, ``make top-picture``) and
``hb_dce_routed.png`` (top-route-22, ``flow/hb_dce/picture.py`` called as
``make top-routed-picture`` does).

tile-route-4 is timed by the sign-off command on extracted wires at SS, TT
and FF; the figures above are its. flat-1 timed the top's global-route
netlist with parasitics estimated from placement against the tile-route-4
netlist and SPEF, each tile's read by its instance path, in one session per
mode and corner (``make flat-timing``). Its figures rest on a top whose
clock tree was built against the placed tile's views, which have ideal
clocks inside, so they are no measure of the final top. The shift-mode hold
misses come from that tree, which balances the top's registers to an
allowance of 0 ps for the tiles' own trees.

Records: ``tile_place.rst`` (tile outline and the first placement paths),
``top_place.rst`` (top floorplan and trial route), ``tile_route.rst`` (tile
clock tree, routing and the first sign-off run), ``top_route.rst`` (M6 over
the tiles, the top's clock tree, global and detailed route). Excerpts of the
sign-off report of tile-route-4 are in ``tile_route_signoff.txt``; that run
was made before its misses were entered in ``signoff/pending``, so its
verdict line reads FAIL. ``signoff.csv`` holds its recorded figures.
Excerpts of top-route-6's sign-off report are in ``top_route_signoff.txt``;
its misses were entered in ``signoff/pending`` after it, and it has no
recorded figures yet, so it too reads FAIL.
Those of top-route-6b are in ``top_route_6b_signoff.txt``. It ran with the
pending list as it stood at cb0dcea, which lists every miss, so it reads OPEN.
