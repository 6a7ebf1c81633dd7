Top clock tree: tiles on a tree of their own, clock regions
============================================================

The first top clock tree (``make cts-sfa_top`` on commit 305ad44, tile views from the tile's
clock-tree database) spread its register arrivals over 1,656 ps at SS, and hold repair stopped at
its buffer limit (RSZ-0060 after 13,750 buffers). This record follows the diagnosis and what the
flow does now. Arrival figures are at SS on placement parasitics, read by a probe session that
stops before timing repair; the probe scripts are not part of the flow.

Diagnosis
---------

- The builder put the eight tile clock pins and the 45 clock gates on one "macro" tree, and
  padded each gated branch with delay buffers to meet the tiles' insertion from their views
  (up to 17 BUFx16f ahead of a feeder gate). Gated registers came out 1.1 ns after the port.
- With the tiles taken off the net, the registers still spread from 1,020 to 1,755 ps. The
  register H-tree over the whole die branched in its middle, over the tiles, and reached a
  cluster in the south-east corner of the east strip through four BUFx24 wire repeaters
  (122, 191 and 294 ps each) from a level-3 branch at (489, 233) um to a leaf at (804, 3) um.
- SRAM clock pins hung directly on a register leaf net made that leaf's registers 200 to 300 ps
  late.

What the flow does now (flow/cts.tcl, flow/cts_blocks.tcl)
---------------------------------------------------------

- The tiles' clock pins leave the net before the tree and get a hand-built tree afterwards: a
  trunk of BUFx16f repeaters every 70 um from the clock port along the channel between the rows,
  then a binary tree to the four columns of clock pins (173.1 um apart). The eight pins arrive
  within 1.7 ps of each other.
- Each tile's registers are clocked its mean insertion after its pin. The tile's view sessions
  now write that insertion beside each view (sfa_tile_slow.arrival: 343.7 ps from the clock-tree
  database). Delay buffers at the root of the earlier branch bring the tiles' registers to the
  top's mean arrival at SS; at FF they then stood 7.7 ps off.
- The top's register clock pins and clock gates are split over a grid of 8 by 4 regions of about
  110 um, each with a root buffer at the centre of its pins, and the builder gives each region
  its own tree. The region means are then padded to within 8 ps of the latest at SS.
- An SRAM's clock pin is driven by a buffer of its own beside the nearest register.

Results
-------

On a development placement (a top placement that missed setup by 708 ps), the region grid
brought the free registers from 1,239 to 1,514 ps (530 of 809 within 1,450 to 1,500 ps), against
1,020 to 1,755 ps without regions. On the placement that the flow keeps (setup -86.5 ps), the
free registers spread from 1,211 to 2,484 ps, and several gated branches came out late: the
merge gate's registers at 2,116 to 2,518 ps, the relay gates of margins 4 and 6 at 2,096 to
2,519 ps. Hold repair again stopped at its buffer limit (13,818 buffers, hold -467 ps at FF),
and global routing of that database ran its overflow iterations for over 20 minutes. Hold repair
at the top is now bounded to 3% of the cells, and the stage keeps going at the limit, so that
routing and sign-off can show every miss::

    cts: hold repair stopped at its buffer limit: RSZ-0060   (2,071 hold buffers)
    4_cts: slow corner setup WNS -787.0 ps, TNS -40287.2 ps
    4_cts: fast corner hold WNS -560.3 ps, TNS -273706.1 ps
    4_cts: slow corner clock clk, 6161 registers, insertion 1205.6 ps (744.3 to 1987.4), spread 1243.1 ps

Global routing of this database (M2 to M7, capacity reduced by 0.35 on M2, 0.30 on M3 and 0.15 above) found overflow
and ran 9 of its 50 extra iterations in 30 minutes without a congestion report; it was stopped, so
the top has no routed database, GDS or whole sign-off run. Where the overflow lies was not read.

What to try next
----------------

- Find where the late gated branches lose their time: the gate's place against its registers,
  the region tree that feeds it, or the builder's estimate of its insertion. This was not read.
- Give the relay gates, whose registers run along a margin, a spine of their own like the
  tiles' tree.
- Balance by branch (clock gate) rather than by region, and trim port registers to the mean
  with one buffer on their leaf nets.
