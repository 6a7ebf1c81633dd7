Tile routing, third attempt
===========================

This run rebuilt the tile from the committed scripts of commit d08e73e, with two changes that
every later run depends on. Each flow stage now runs on a fixed thread count that mk/flow.mk
sets (8, and 12 for the route and ECO stages), and each register-file slot gate is cloned per
quarter of the band before the clock tree is built. The route stage did not finish inside the
session, so the tile still has no GDS from the current scripts, and the first full pass is not
complete.

Thread count and repeatability
------------------------------

We ran the tile's stages twice from the same inputs at different thread counts and compared the
databases byte for byte (md5 of the .odb files):

============================  =============  ==========
stage                          threads        database
============================  =============  ==========
global placement (3_global)    4 and 8        identical
placement (3_place)            4 and 8        identical
clock tree (4_cts)             4 and 8        identical
============================  =============  ==========

The thread count does not change the result of these stages on this machine, so it does not
explain why the tile built again in the record "Top routing, third attempt" had a clock tree
other than the earlier one (hold +5.8 ps against +7.0 ps). The earlier tile was placed and
clocked by the scripts of commit c2c2649. Between that commit and the rebuild, flow/cts.tcl
(104 lines) and flow/place.tcl (50 lines) changed for the top, and the placement stage was split
at global placement, so the rebuild started from another placed database. The counts are now
pinned all the same, since the routers' results were not compared at different counts.

Register-file slot gates
------------------------

Each of the 16 slots had one clock gate for its 32 entry flops, which lie along the whole 168 um
of the storage band. Before the tree, flow/cts.tcl clones each gate once for every quarter of
the core's height that holds some of its flops. Each copy takes that quarter's flops, shares the
gate's clock, enable and test-enable nets, joins the storage fence and stands at the centroid of
its flops. The log reads ``cts: 16 register-file slot gates, 23 copies added for band quarters``.

Same placed database (3_place, identical in both), the tree without and with the split:

=====================================================  =================  ================
figure                                                 one gate per slot  gate per quarter
=====================================================  =================  ================
after the tree, SS setup / FF hold (ps)                +2.3 / +5.8        +2.3 / +9.3
after the tree, SS arrivals (ps)                       302.0 to 399.0     284.3 to 418.4
storage flop clock-pin slew, worst, after the tree     82.5 ps            30.4 ps
global route, SS arrivals (ps)                         307.9 to 628.5     291.2 to 479.5
global route, SS arrival spread                        320.6 ps           188.4 ps
global route, SS setup / FF hold (ps)                  -326.7 / -157.8    -268.7 / -33.4
after repair at global route, SS setup / FF hold (ps)  -298.1 / -195.4    -130.1 / -33.4
=====================================================  =================  ================

The slew figure is the worst of the 528 register-file clock pins outside the read ports, from
placement parasitics after the tree; the signed-off figure at TT needs the routed tile. The
spread at global route is still 188 ps, so the tile's clock tree stays an open item
(signoff/pending, tile-rebuild). The "one gate per slot" column is the rebuilt tile of the record
"Top routing, third attempt", whose clock-tree database is identical to this run's without the
split.

Route stage
-----------

Global routing took 1 min 48 s with no overflow (799,609 um). Repair at global route inserted
559 buffers on 300 nets with slew violations, resized 106 cells and then 592 more for setup
(121 up, 471 by Vt), and left setup at -130.1 ps and hold at -33.4 ps.

Detailed routing on 12 threads (DRT-0199 and DRT-0267 lines; CPU time over elapsed time shows
how many threads the iteration kept busy)::

    iteration          0       1       2      3      4      5      6      7      8      9     10     11
    violations    48,685  21,549  18,479  9,313  7,196  5,909  5,205  4,713  4,197  3,950  3,128  2,559
    elapsed (min)   18.7    22.7    19.0   16.4   11.6   11.3   13.8   14.8   16.1   17.7   28.0   19.4
    CPU / elapsed   10.1    10.8    10.6   10.1    8.7    6.6    4.9    4.6    3.7    3.4    2.4    2.3
    peak 32.8 GB; iteration 10 ran beside the CI build

From iteration 5 on, each iteration removed only 5 to 21% of the violations left, took longer
than the early ones, and kept fewer threads busy: the work left sits in a few crowded regions,
which the router's workers cannot share. At that rate the stage needs several more hours, more
than the session had, so it was still in its iterations when the session closed and wrote no
database. Nothing from this route is used.

Where the router struggles
--------------------------

The iteration-5 report (5,909 violations) was read by type and position:

- types: end-of-line keep-out 2,642, shorts 1,485, metal spacing 654, end-of-line spacing 609,
  cut spacing 434, cut shorts 82;
- layers: M3 1,803, M2 1,718, M4 1,299, M5 518, the rest on vias;
- x: 3,105 between 10 and 20 um (the storage fence ends at 13.18 um and the read ports follow),
  2,249 between 20 and 30 um (the lane fences start at 25.27 um), and few elsewhere;
- y: 4,417 between 20 and 60 um and 1,198 between 120 and 160 um, that is lanes 6 and 7 and
  lanes 0 and 1, against 266 over the middle lanes;
- nets: read-port logic 2,722, the lanes' multipliers 2,206, register-file nets 1,485 and
  entries 1,166.

The cell-area density in 5 um bins shows the cause. After placement no lane bin is over 60%.
After the tree, 15 of the 204 lane bins are over 85% (up to 102%), in columns at the lane
fences' west edge (x 25 to 30 um) and near their east edge (x 45 to 50 um), in the same lanes
as the violations, with near-empty columns between them:

===========================================  ==================  =========
database                                     lane bins over 85%  worst bin
===========================================  ==================  =========
placed (3_place)                             0                   60%
tree built, before legalization              0                   66%
tree built and legalized, before any repair  15                  102%
after the tree stage without hold repair     15                  102%
after the tree stage (4_cts, as routed)      16                  106%
===========================================  ==================  =========

The legalization right after clock_tree_synthesis, before any repair, makes the piles
(``detailed_placement -max_displacement 80``: average move 0.6 um, largest 28.6 um, HPWL +10%).
Hold repair is not the cause: without it the piles are the same, and it adds only bins over 85%
in the west strip. Counted by unit in the rows between y = 130 and 150 um (lane 1 and the foot of lane 0), the
multiplier's cells in the 5 um at the lanes' west edge were 111 against 292 in the 15 um beside
it after placement, and 223 against 182 after the tree.

Trials on the same placed database narrowed it down without removing the piles:

- The legalizer alone, run again on the placed database, moves nothing, so the placement is
  legal and stable.
- The tree built without the slot-gate split (the rebuilt tile of the record "Top routing, third
  attempt") has the piles too, 20 lane bins over 85%, so the split does not cause them.

- Adopting the tree's new cells into the fence that each stands in, before the legalization,
  left 17 lane bins over 85%.
- The legalization moved more than 2 um 1,129 to 1,270 cells of each of lanes 0, 1, 2, 3, 6 and 7
  (of about 1,570), but none of lanes 4 and 5 and two of lane 8, although every lane received
  41 to 46 cells of the tree. Bounded to 10 um, it stopped on a BUFx24 that the tree's clock-net
  repair had put at the edge of the 2.9 um storage fence (DPL-0017, ``wire10838``).
- With every old cell, or every old lane cell but the clock gates, held LOCKED around the
  legalization (so that only the tree's cells and the gates that the tree builder moved could
  move), the legalizer stopped on lane 1's own flops (DPL-0017 on
  ``u_rr_square/square[10]`` and ``u_ir_mul/product[3]``), which had not moved since placement
  and which no cell overlaps before the legalization (positions and sizes read from the
  database). The legalizer after the tree thus rejects places that the placement stage's
  legalizer accepted, in six of the nine lanes; why is the next thing to find.
- The tree builder moves each lane's three clock gates by 3 to 19 um. Put back where placement
  had them before the legalization, the legalizer still moved cells by 48,114 um in all (49,239
  without), so the moved gates are not the cause either.

Runtime
-------

The flow now writes each stage's wall time and peak memory beside its log (GNU time), and
``python3 flow/stage_times.py build/flow/LEVEL`` prints them, failing where a stage has none.
The tile's stages up to placement, from the CI build of this commit (8 threads, beside the
router)::

    1_synth 2.5 m 0.3 GB   1_scan 0.2 m 0.7 GB   2_floorplan 0.2 m 0.6 GB   2_pdn 0.8 m 1.2 GB
    3_global 4.0 m 1.3 GB  3_place 2.6 m 1.4 GB
    4_cts 4.5 m 1.7 GB (sampled)   5_route: global route and repair about 30 m, detailed route
    over 4 h on 12 threads, 32.8 GB, unfinished

With the top's run-6 figures (detailed route 1 h 51 min on 12 threads, 35.6 GB, after about
1 h 15 min of earlier stages and global routing) and the two routers taking turns,
``make signoff`` from an empty build needs more than 7 h before its sign-off runs on this
machine (15 cores, 47 GB), so it does not fit a session until the tile's router is faster.

Next
----

- Find which cells the legalizer after the tree moves into the lane edges and why (the tree's
  buffers adopted into the lane fences, the fence edges on the site grid, or the slot-gate
  copies), and legalize without the piles, for example by placing the tree's buffers inside
  their fences before legalization. Judge it by the density map and the first two router
  iterations against 48,685 and 21,549.
- Bound the tile's detailed routing as the top's is, so that the first full pass reaches a GDS
  in one session, and list what it leaves.
- Measure the register-file clock-pin slew at TT on the routed tile.

What was not run: the tile's final stage, views, GDS and whole sign-off run, and everything of
the top that depends on them.
