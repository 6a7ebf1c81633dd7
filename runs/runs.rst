Runs
====

Each row is one run of a level's flow. Setup slack is at SS 0.63 V 100 C with 5% OCV and 30 ps of
uncertainty, on placement parasitics unless the stage says otherwise. Hold is at FF. A dash means
the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile at 84 um
     - sfa_tile
     - placement
     - -117.7
     - -
     - -
     - -
     - -
     - 9,842
     - tile_floorplan_84um.rst
   * - top on a 108 x 84 um stand-in tile
     - sfa_top
     - placement, trial global route
     - -1,089
     - -63,600
     - -10
     - 0
     - -
     - 3,827
     - top_place_first.rst
   * - tile at 168 um, no setup repair
     - sfa_tile
     - placement
     - -79.7
     - -3,082
     - -
     - -
     - -
     - 9,842
     - tile_place_168um.rst
   * - tile at 168 um, setup repair
     - sfa_tile
     - placement
     - -7.2
     - -16.3
     - -
     - -
     - -
     - 9,964
     - tile_place_168um.rst
   * - top on the 168 um tiles
     - sfa_top
     - placement, trial global route
     - -735
     - -563,800
     - -
     - 284,435
     - -
     - -
     - top_place_168um_tiles.rst
   * - tile clock tree
     - sfa_tile
     - clock tree
     - +2.3
     - 0
     - +7.0
     - -
     - -
     - -
     - tile_cts_route_first.rst
   * - tile routing
     - sfa_tile
     - detailed route, stopped
     - -58.0 (global route)
     - -200
     - -33.4
     - 0
     - 24,325 (unfinished)
     - -
     - tile_cts_route_first.rst
   * - top with the pipelined RTL
     - sfa_top
     - placement
     - -504.6
     - -44,215
     - -
     - -
     - -
     - -
     - top_place_pipelined.rst
   * - top with strip fences and kept register copies
     - sfa_top
     - placement
     - -1,228
     - -98,515
     - -
     - -
     - -
     - -
     - top_place_pipelined.rst
   * - tile routing, second attempt
     - sfa_tile
     - detailed route, iteration 2 when recorded
     - -8.0 (global route, repaired)
     - -16.4
     - -16.4 (global route)
     - 0
     - 14,067 after iteration 1
     - -
     - tile_route_second.rst
   * - top on the tile's clock-tree views
     - sfa_top
     - placement; clock tree failed (RSZ-0060)
     - -86.5
     - -119.7
     - -930.8 (tree, before repair)
     - -
     - -
     - -
     - top_place_pipelined.rst
   * - tile routing, finished; GDS from the routed database
     - sfa_tile
     - detailed route, final (ECO stopped)
     - -43.5 (routed, extracted)
     - -246.0
     - -17.5 (routed, extracted)
     - 0
     - 0
     - -
     - tile_route_second.rst
   * - top clock tree with tile tree and 8 x 4 clock regions
     - sfa_top
     - clock tree; global route stopped in its overflow iterations
     - -787.0
     - -40,287
     - -560.3 (2,071 hold buffers, bounded)
     - not resolved after 9 extra iterations
     - -
     - -
     - top_cts_regions.rst
   * - top clock tree: hand-built distribution to 80 groups
     - sfa_top
     - clock tree (no hold repair)
     - -265.1
     - -11,102
     - -79.9
     - -
     - -
     - -
     - top_cts_distribution.rst
   * - top routing, first attempt
     - sfa_top
     - global route, 3 extra iterations; detailed route stopped at 10% of its first pass
     - -435.5 (global route)
     - -61,488
     - -119.4 (global route)
     - 662,478 (M2, M4, M6, all over the tiles)
     - 433,345 at 10% of the first pass
     - -
     - top_route_first.rst
   * - top with margin taps, placement to global route
     - sfa_top
     - global route; stopped before detailed routing
     - -637.0 (global route); -404.5 placed, -509.7 after the tree
     - -516,625
     - -161.6 (global route)
     - 8,521
     - -
     - -
     - top_route_first.rst
   * - top run 1: clock corridors, taps after every repair
     - sfa_top
     - global route; stopped before detailed routing
     - -715.2 (global route); -658.7 after the tree
     - -586,463
     - -170.6 (global route)
     - 4,495
     - -
     - -
     - top_route_second.rst
   * - top run 2: east-half stages in the margins, taps before the repair
     - sfa_top
     - clock tree; stopped
     - -1,219.8 after the tree; -269.0 placed
     - -1,139,515
     - -102.6
     - -
     - -
     - -
     - top_route_second.rst
   * - top run 3: placement buffers out on the moved stages, taps after the repair
     - sfa_top
     - placement; stopped
     - -629.3 placed
     - -526,553
     - -
     - -
     - -
     - -
     - top_route_second.rst
   * - top run 4: every pin at a row's height tapped, before the repair
     - sfa_top
     - global route; stopped before detailed routing
     - -842.4 (global route); -269.0 placed, -789.4 after the tree
     - -190,496
     - -155.1 (global route)
     - 4,199
     - -
     - -
     - top_route_second.rst
   * - top run 5: all placement buffers out, taps on legal cells, 30 router iterations
     - sfa_top
     - detailed route, cut off in its first pass (8,172 violations at 90%)
     - -533.8 (global route); -228.0 placed, -508.6 after the tree
     - -96,529
     - -145.7 (global route)
     - 0
     - -
     - -
     - top_route_second.rst
   * - tile rebuilt on a new machine (12 threads from the route stage)
     - sfa_tile
     - detailed route, killed by the kernel at iteration 13 (out of memory)
     - -298.1 (global route, after repair); -7.2 placed, +2.3 after the tree
     - -3,963
     - -195.4 (global route, after repair)
     - 0
     - 719 at 90% of iteration 13
     - 9,964 placed
     - top_route_third.rst
   * - top run 6: relays midway, growth 3.5, chains from the pin
     - sfa_top
     - detailed route (20 iterations); no GDS, the tile has none
     - -492.5 (routed); -460.8 global route, -169.3 placed, -582.6 after the tree
     - -31,555
     - -137.4 (routed)
     - 0
     - 9
     - -
     - top_route_third.rst
   * - top run 7: stages before the chains, reset bound from the pin, pins off the SRAM straps
     - sfa_top
     - global placement, diverged and stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_third.rst
   * - top run 8: run 7 without the reset constraint change
     - sfa_top
     - global placement, diverged and stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_third.rst
   * - tile, slot gates per band quarter, thread counts fixed (8, routers 12)
     - sfa_tile
     - detailed route, 12 iterations, not finished in the session
     - -130.1 (global route, after repair); -7.2 placed, +2.3 after the tree
     - -1,875
     - -33.4 (global route, after repair)
     - 0
     - 2,559 after iteration 11
     - 9,964 placed
     - tile_route_third.rst
   * - tile run 7: fence members set inside their fences before legalization, routes bounded to 20
     - sfa_tile
     - detailed route, stopped in iteration 1 for run 8
     - -8.2 (global route, after repair); +2.3 after the tree
     - -16.4
     - -32.3 (global route, after repair)
     - 0
     - 25,129 after iteration 0
     - -
     - tile_route_fourth.rst
   * - tile run 8: run 7 with the scan chains stitched again leaf by leaf after the tree
     - sfa_tile
     - GDS (detailed route 0 after 8 iterations, 58 min)
     - +10.6 (routed); -11.4 global route, +1.8 after the tree
     - 0
     - -25.3 (routed, TNS -3,438.8)
     - 0
     - 0
     - 10,588 routed (77,085 cells)
     - tile_route_fourth.rst
   * - top run 9: tile run 8's clock-tree views, fence members set inside before legalization
     - sfa_top
     - GDS (detailed route 8 after 20 iterations)
     - -563.4 (routed); -484.3 global route, -227.7 placed, -474.4 after the tree
     - -30,525
     - -145.2 (routed)
     - 0
     - 8
     - -
     - top_route_fourth.rst
   * - tile run 10: run 8 with scan-enable repair after placement, port buffers, leaf buffers for registers on trunks and hold repair at global route
     - sfa_tile
     - GDS (detailed route 0 after 8 iterations, 61 min)
     - +9.7 (routed); -11.9 global route, +1.8 after the tree
     - 0
     - -2.8 (routed, one endpoint); +10.0 global route
     - 0
     - 0
     - 10,604.6 routed (77,053 cells)
     - tile_route_fifth.rst
   * - top run 10a: tile run 10's clock-tree views, rst_n against the clock source, chains stitched again after placement (tile first), port buffers
     - sfa_top
     - clock tree (a build of its own)
     - -2,113.0 after the tree (scan inputs to the far tiles' first scan inputs; next -471.9, D2); -185.3 placed
     - -36,854.7
     - -122.8 after the tree
     - -
     - -
     - -
     - top_cts_restitch.rst
   * - tile run 10, rebuilt from an empty folder, with the ECO stage's threshold swaps (44 slew drivers to LVT, 11 hold cells to RVT)
     - sfa_tile
     - GDS from 5_eco (detailed route 0 after 8 iterations, route stage 66.0 min)
     - +9.2 (routed, after the ECO); +9.7 routed before it
     - 0
     - +4.0 (routed, after the ECO); -2.8 before it
     - 0
     - 0
     - 10,604.6 routed (77,053 cells)
     - tile_route_fifth.rst
   * - top run 11: run 10a's changes with the status flags' return stage (D2) and the SRAM gap (D6), on the views of tile run 10
     - sfa_top
     - GDS (detailed route 0 after 19 iterations, route stage 1 h 37 min, started again after the first was killed for memory)
     - -356.8 (routed); -339.4 global route, -349.4 after the tree, -396.4 placed (ref_ready, D14)
     - -27,525.9
     - -204.4 (routed; scan links between clock groups, D13); -226.6 global route
     - 0
     - 0
     - -
     - top_route_fifth.rst
   * - tile run 11: run 10 with one tie cell per load, a 15% slew margin in the repair on global routes and leaf clock buffers moved to their registers
     - sfa_tile
     - GDS from 5_eco (detailed route 0 after 9 iterations, route stage 80.8 min); SIGNOFF PASS
     - +6.7 (routed and after the ECO); -11.5 global route, +2.1 after the tree
     - 0
     - +3.1 (after the ECO); +0.1 routed; +9.7 global route
     - 0
     - 0
     - 10,640.6 at sign-off (77,343 cells)
     - tile_route_sixth.rst
   * - top run 12: run 11 with the port buffers of D15, chains shared out to the nearest tile's chain in leaf order (D13) and the half-stage inverters beside their registers (D16), on the views of tile run 11
     - sfa_top
     - GDS (detailed route 0 after 8 iterations, route stage 2 h 36 min)
     - -198.7 (routed); -297.5 global route, -351.1 after the tree, -340.8 placed (ref_ready, D14)
     - -18,363.5
     - -132.9 (routed; merge relays fed from a neighbouring margin); -93.4 global route
     - 0
     - 0
     - -
     - top_route_sixth.rst
   * - top run 13: run 12 with the restitch's net renamed (D18), the merge margins' leaf nets split after the tree (D19, first attempt) and the ECO stage
     - sfa_top
     - global route (stopped)
     - -349.8 (global route); -348.5 after the tree
     - -19,409.5
     - -193.3 (global route; run 12 -93.6); register arrivals 847.0 to 1,461.5 ps at SS
     - 0
     - -
     - -
     - top_route_seventh.rst
   * - top run 14: run 12's tree script with the restitch's net renamed (D18) and the ECO stage's threshold swaps, on the views of tile run 11
     - sfa_top
     - GDS (detailed route 0 after 15 iterations, route stage 2 h 46 min)
     - -214.6 (routed and after the ECO); -294.6 global route, -351.1 after the tree
     - -18,432.7
     - -107.4 (after the ECO; -117.5 routed); -91.1 global route
     - 0
     - 0
     - -
     - top_route_seventh.rst
   * - top run 15: run 14's ECO database with the repair stage (slew and hold buffers, the changed nets routed again), not streamed
     - sfa_top
     - routed database (detailed route 0 after 8 iterations, stage 2 h 49 min, 41.3 GB)
     - -1,399.6 (routed and extracted; -214.6 on the repair's estimate, whose new nets counted no wire)
     - -346,151.7
     - -19.6 (routed and extracted; -9.2 at SS); +6.0 on the repair's estimate
     - 0
     - 0
     - -
     - top_repair_first.rst
   * - top run 16: run 14's ECO database with the repair stage on placement estimates under the SPEF and the routed tile's models, not streamed
     - sfa_top
     - routed database (detailed route 0 after 5 iterations, stage 2 h 22 min on 8 threads, 39.1 GB)
     - -2,576.5 (routed and extracted; -184.5 before the stage on the routed tile's models); hold buffers packed into the merge fence's corner by the legalizer
     - -459,193.8
     - -16.5 (routed and extracted; -5.0 at SS); +6.0 on the repair's estimate
     - 0
     - 0
     - -
     - top_repair_second.rst
   * - top run 17: run 16's stage with every new fence member set inside its fence before legalization, streamed
     - sfa_top
     - routed database (detailed route 0 after 7 iterations, stage 1 h 10 min on 12 threads, 40.3 GB); final stage
     - -191.0 (routed and extracted; -184.5 before the stage)
     - -17,555.9
     - -16.1 (routed and extracted; -7.4 at SS); 15 slew pins at SS
     - 0
     - 0
     - -
     - top_repair_second.rst
   * - tile run 12: run 11's flow from an empty folder, with the repair stage's scan_en step tried on it
     - sfa_tile
     - GDS from 5_eco, equal to run 11's up to the ECO stage (route stage 159.0 min beside the top's stages); the repair stage stopped on DRT-1231 in its detailed route
     - +6.7 (routed and after the ECO); +2.1 after the tree
     - 0
     - +3.1 (after the ECO); scan_en in shift -14.4 at FF, +7.6 after the repair's step on estimates
     - 0
     - 0
     - 10,640.6 (as run 11)
     - tile_repair_first.rst
   * - top run 18: the RTL of commit 319be2d (the feeder's busy bits) from an empty folder, on the clock-tree views of tile run 12
     - sfa_top
     - detailed route, iteration 1, unfinished at the end of a session (the first route stage killed by the kernel for memory beside the tile's sign-off run)
     - -603.8 global route; -495.2 after the tree; -490.1 placed (ref_ready, D14)
     - -38,524.3 global route
     - -207.5 global route, -109.4 after the tree, no hold repair; scan_en in shift -27.6 at FF on estimates after the tree
     - 0
     - 14,826 after iteration 0
     - -
     - tile_repair_first.rst, tile_eco_scan_enable.rst
   * - tile run 13: run 12's routed database with the ECO stage's weaker scan_en port buffer (BUFx2 for BUFx4); the repair stage's scan_en buffers stopped on DRT-1231 again
     - sfa_tile
     - GDS from 5_eco; SIGNOFF PASS
     - +6.7 (routed and after the ECO)
     - 0
     - +3.1 (after the ECO); scan_en in shift at sign-off +2.3 at FF, +4.6 at SS
     - 0
     - 0
     - 10,640.5 at sign-off (77,343 cells)
     - tile_eco_scan_enable.rst
   * - tile run 14: run 13's flow from an empty folder on a new machine, with the scan enable step that names hclk where a level has it
     - sfa_tile
     - GDS from 5_eco (detailed route 0 after 9 iterations, route stage 69.5 min beside the top's stages); picture byte-identical to run 13's
     - +6.7 (routed and after the ECO)
     - 0
     - +3.1 (after the ECO)
     - 0
     - 0
     - -
     - top_scan_enable_hclk.rst
   * - top run 19: the current RTL and the shift SDC that times scan_en against hclk too, from an empty folder, on the clock-tree views of tile run 14
     - sfa_top
     - routed database after the repair stage (detailed route 0 after 5 iterations in both the route stage, 124.4 min, and the repair stage, 82.8 min); final stage not run
     - -489.9 (routed and after the ECO); -527.0 global route, -495.2 after the tree, -490.1 placed (as run 18)
     - -43,852.6 (after the ECO)
     - -136.0 (after the ECO; -149.7 routed); scan_en in shift -33.0 at FF, -88.6 at SS after the ECO (the flow's view)
     - 0
     - 0
     - -
     - top_scan_enable_hclk.rst
   * - tile run 15: run 14's flow from an empty folder, with the top's hold hook in the route stage (not read at the tile) and the final stage's stream beside its timing report
     - sfa_tile
     - GDS from 5_eco; picture byte-identical to run 13's; whole sign-off run SIGNOFF PASS (22 min)
     - +6.7 (routed and after the ECO; sign-off +6.7)
     - 0
     - +3.1 (after the ECO); sign-off +2.3
     - 0
     - 0
     - 10,640.5 at sign-off
     - top_route_hold.rst
   * - top run 20: the current RTL and constraints, hold repaired on the global routes ahead of the one detailed route, the routed tile's models from the route stage on, from an empty folder with tile run 15
     - sfa_top
     - GDS from 5_eco (detailed route 0 after 5 iterations, route stage 98.7 min); sign-off --only runs: slack, electrical, clocks and exceptions fail, 14 others pass
     - -454.5 (routed and after the ECO); -500.9 global route after the hold step, -495.2 after the tree, -490.1 placed (as runs 18 and 19)
     - -56,433.6 (after the ECO)
     - -32.0 (routed and after the ECO; -0.2 on the global routes after the hold step); scan_en in shift +17.4 at the worse corner after the ECO (the flow's view)
     - 0
     - 0
     - -
     - top_route_hold.rst
