Top routing, third attempt
==========================

The machine that held the earlier build folders was replaced, so the tile was built again from
its committed scripts (``make final-sfa_tile views-sfa_tile``, 8 threads up to the clock tree, 12
from the route stage on). While it routed, the top ran on views written from the tile's
clock-tree database (``TILE_VIEW_SOURCE=4_cts``, each corner in a session of its own) in build
folders of their own: ``make route-sfa_top TILE_VIEW_SOURCE=4_cts BUILD=...``, the top's stages
up to the tree on 4 threads and its route stage on 12. These views' abstract closes M1 to M6
over the whole tile, as the routed tile's does (every layer already holds a shape after the
tree), so the top's placement and routing over the tile are the same as on the final views; the
timing views carry the tree's estimated latency instead of the routed one (343.4 ps at SS). The
placement picture in ``runs/sfa_top_place.png`` is run 6's.

The tile's placement came out as before (setup -7.2 ps, TNS -16.3 ps); after the tree setup is
+2.3 ps at SS and hold +5.8 ps at FF (+7.0 ps in the earlier run), so the tree is not the
earlier one. Since the earlier tile run the placement stage was split at global placement (the
database is written and read back in between), and the tile's stages were then marked up to date
instead of being run again; that is the likely cause, not yet shown. Its global route then came out far worse than the earlier run's (record "Tile
routing, second attempt": setup -90.1 ps, hold -13.1 ps, clock spread 124 ps)::

    5_global: slow corner setup WNS -326.7 ps, TNS -11808.3 ps
    5_global: fast corner hold WNS -157.8 ps, TNS -13369.9 ps
    5_global: slow corner clock clk, 9031 registers, insertion 363.5 ps (307.9 to 628.5), spread 320.6 ps
    5_global_repair: slow corner setup WNS -298.1 ps, TNS -3962.9 ps
    5_global_repair: fast corner hold WNS -195.4 ps, TNS -13317.3 ps

The spread is the register file's: the latest clock pins (545 to 671 ps at SS) are entries of
one slot, whose leaf net ``clknet_2_3__leaf_u_refrf/g_half[0].g_slot[3].entry_clk`` runs from its
buffer at y = 119 um to flops at 128 to 159 um and one at 16 um (58 fF of wire, 189 ps on its
last wire). A slot's entries lie along the whole 168 um of the register-file band, and each
slot's clock gate drives a tree of its own whose leaves reach entries far apart. Detailed routing went on from this database,
since the top's views come from the tree and the top's GDS needs only the tile's layout; the
tile's timing from this route is listed as a miss, and the next run of the tile has to cluster
the entries' clocks by height first.

Detailed routing of the tile on 12 threads (iteration 0 in 13 minutes against 21.5 on 8 threads)::

    iterations 0 to 12   49,707  21,479  18,482  8,514  6,406  5,109  4,417  3,644  3,149  2,797
                         ...  1,365  889
    iteration 13         719 violations at 90%, then killed by the kernel's out-of-memory killer
                         (26 GB resident)

The top's route stage of run 6 (below) had been started beside it, to be held at the start of
its own detailed routing until the tile's router ended; the hold watched another build folder and
never took effect. The top's router grew from 7.5 to 15.8 GB in its first minutes, and with the
tile's 26.5 GB and a global placement's 7.8 GB the machine's 47 GB were passed (the kernel's
process table at the kill). The tile has no routed database from this build, so neither level
has a GDS from it. Two detailed routers must not run side by side on this machine.

Run 6: merge relays midway, a larger core, pins off the SRAM straps, chains from the pin
---------------------------------------------------------------------------------------

Changes against run 5 (record "Top routing, second attempt"):

- The merge's relays of tiles 0 to 2 and 4 to 6 (184 registers and clock gates each) leave the
  merge's fence and are spread over a 40 x 20 um box in their row's outer margin, midway between
  the tile's margin stage and the fence, like the feeder's half stages (flow/half_stages.tcl).
  In run 5 the relay stood in the east strip and the margin stage of tile 0 drove it 515 um away
  in one cycle (-508.6 ps after the tree).
- The core is sized with a growth of 3.5 for the top's own cells instead of the tile's 1.17: the
  taps, repair buffers and moved stages had taken the placed top to 53.1%.
- The AHB-Lite pins keep off the SRAM grid's M5 straps as well as the core grid's.
- Each top chain starts on the flop nearest its scan input pin.

::

    floorplan: die 912.492 x 456.570 um, core 911.412 x 455.490 um, strips 112.5 um, margins 54.7 um
    relay_stages: tile 0, margin stage at x 291.1 um, 184 registers and clock gates in (525.8, 427.3) to (565.8, 447.3) um
    margin_taps: margin_tap, 6427 buffers in the margins on 3315 nets that cross a tile
    timing: slow corner setup WNS -169.3 ps, TNS -1467.0 ps                (placement)
    utilization 51.4% of 415139.1 um2
    cts_registers: after padding, group means at SS from 1025.9 to 1128.6 ps   (3 groups off: +33.2, +33.1, -10.7 ps)
    4_cts: slow corner setup WNS -582.6 ps, TNS -20993.8 ps
    4_cts: fast corner hold WNS -113.3 ps, TNS -73437.1 ps

``make check-floorplan-sfa_top`` on this placement passed utilization (51.4% against 52%) and
failed three AHB-Lite pins (``hrdata[5]``, ``hrdata[23]``, ``hrdata[24]``) on SRAM straps: the
power grid stage aligns the SRAM grid's pairs to its own grid, 0.75 to 1.13 um from an SRAM's
west edge rather than at the 1 um offset that the floorplan had assumed.

The placed TNS fell from -6,817 to -1,467 ps. After the tree the worst endpoints, grouped by
start and end (placement parasitics, ``report_checks`` on ``4_cts.odb``):

- -597.3 ps, a feeder register's scan output into a relay's scan input: the chains were stitched
  after global placement, before the relays moved 300 um away, and the functional mode times the
  shift path;
- -501.3 ps, ``rst_n`` to the reset synchronizer: the bound of one period counts from an input
  delay at the mean clock arrival, so the tree's insertion (1,385 ps at the reference register)
  is in the arrival and ``-ignore_clock_latency`` does not take it off: no wire could meet it;
- -473.7 to -420.1 ps, the south tiles' free flags into the feeder's registers, and -458.9 ps
  from tile 5's ``sf_free`` through the SRAM wrapper's select to ``u_sram_sf5`` (the tile's output
  leaves 495 ps after its clock pin, and the net goes through four margin taps to the wrapper's
  gate and back);
- -445.3 ps on 251 endpoints, the feeder's write data into ``u_sram_ref1``, and -355 ps into the
  east half stages in the margin.

Global and detailed routing of run 6 (``make route-sfa_top``, 12 threads)::

    GRT-0303 Global routing runtime = 00:06:44, 2,661,703 um of wire, M2 20.4%, M3 15.7%, M4 15.5%
    route: the global route leaves 0 congested gcells, overflow 0 (limit 2000)
    5_global: slow corner setup WNS -460.8 ps, TNS -29840.0 ps
    5_global: fast corner hold WNS -129.6 ps, TNS -141165.0 ps
    5_global: slow corner clock clk, 6161 registers, insertion 1169.1 ps (797.6 to 1278.5), spread 480.9 ps
    RSZ-0038 Inserted 244 buffers in 182 nets                 (slew and capacitance repair)
    margin_taps: margin_tap_route, 0 buffers in the margins on 1 nets that cross a tile
    5_global_repair: slow corner setup WNS -460.8 ps, TNS -28590.2 ps
    5_global_repair: fast corner hold WNS -129.6 ps, TNS -141297.4 ps

Detailed routing, 20 iterations at most at the top::

    iterations 0 to 14   11,559  1,284  670  24  9  9  9  9  9  9  9  9  9  9  9
    DRT-0267 cpu time = 18:03:36, elapsed time = 01:50:55, memory = 30291.73 (MB), peak = 35559.42 (MB)
    route: 9 violations after detailed routing
    Total wire length = 2575712 um (M2 564,120, M3 619,500, M4 558,119, M5 450,461, M6 187,923, M7 195,587)
    5_route: slow corner setup WNS -492.5 ps, TNS -31555.2 ps
    5_route: fast corner hold WNS -137.4 ps, TNS -132740.7 ps
    5_route: slow corner clock clk, 6161 registers, insertion 1116.2 ps (749.9 to 1240.8), spread 490.9 ps

This is the top's first routed database (``5_route.odb`` and its SPEF). The first iteration took 43
minutes; from the fourth on, each took a few. The nine violations left are all at the SRAM
columns:

- eight M4 spacing violations, one in each column, between the subfield SRAM's first read-data
  wire (``sfm_rdata[0]``, ``[128]`` and so on) and the reference SRAM stacked against it
  (``u_sram_ref0`` to ``u_sram_ref7``), at the height where the two SRAMs meet (y = 139.27 and
  317.28 um): the SRAMs abut with no gap, and that pin lies at the joint;
- one M6 short of ``sfm_rdata[255]`` at tile 1's pins.

The top has no GDS from this run: its final stage streams the tile's GDS into it, and the tile has
none from this build. Setup after routing (-492.5 ps) is 32 ps worse than at global route; hold
(-137.4 ps) is left to sign-off, with no hold repair at the top.

Run 7: stages placed before the chains, the reset bound from the pin, pins off the straps
-----------------------------------------------------------------------------------------

- The half stages and relays are moved at the end of global placement, before the chains are
  stitched (flow/global_place.tcl), so that each chain links them where they stand.
- ``rst_n`` takes its input delay on the clock without a reference register, so that the bound
  of one period counts from the pin (constraints, both modes).
- 0.5 to 1.7 um of every 5.4 um from each SRAM's west edge stays free of AHB-Lite pins, after
  the strap positions that run 6's power grid stage gave.

Global placement diverged: its wirelength kept within 0.1% of run 6's up to iteration 330
(1.445e6), then rose to 2.88e6 at iteration 390 and 1.09e7 at 540, and was still 1.15e7 with
0.20 overflow at iteration 2,840, when the run was stopped. Run 6's own wirelength had also risen
after the second timing-driven step, from 1.45e6 at iteration 350 to 1.83e6 at 410, and it
finished at iteration 432.

Run 8 was run 7 without the constraint change: its global placement matched run 7's to the last
digit up to iteration 170, since the timing-driven steps come later, and diverged the same way
(7.16e6 at iteration 410, 1.13e7 at 2,210; stopped). The three moved AHB-Lite pins are therefore
enough to tip the top's global placement over, and the timing-driven step after which
wirelength grows (its repair adds 72% to the movable area of the top, most of it buffers on the
wires across the die) is the fragile part. None of run 7's changes is in the flow; they wait for
a global placement that converges with them.

What comes next
---------------

- Tile: build the tree again so that the register-file entries' leaf nets follow the band's
  height, and route the tile alone (the route stages now take turns through a lock).
- Top global placement: take the timing-driven repair's buffers out of the picture (no
  timing-driven step at the top, or a bound on its area) and judge the convergence before any
  other change; then apply run 7's changes again.
- Top SRAM columns: leave a gap between the two stacked SRAMs, or keep the subfield SRAM's first
  read-data wire off the joint, for the eight M4 spacing violations.
- Top paths, from run 6 after the tree: the south tiles' free flags and tile 5's ``sf_free``
  through the SRAM wrapper's select (-474 to -420 ps), the feeder's write data into
  ``u_sram_ref1`` (-445 ps on 251 endpoints) and into the east half stages (-355 ps), and the
  reset copies into the merge's clock-gate enables (-359 to -321 ps).
