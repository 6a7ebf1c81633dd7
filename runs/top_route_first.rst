Top routing, first attempt
==========================

``make route-sfa_top`` on the clock-tree database of the record "Top clock tree: hand-built
distribution to clock gates, regions and SRAMs", 8 threads: M2 to M7 for signals, M4 to M7 for
clocks, routing capacity reduced by 0.35 on M2, 0.30 on M3 and 0.15 above; 3 extra iterations,
overflow allowed. The database, logs and reports stay in the build folder; the lines below are
copied from the stage's log and its congestion report.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4553368        778691           17.10%             4 /  0 / 266780
    M3             6408567        542564            8.47%             1 /  1 / 38
    M4             5912464        770848           13.04%             5 /  1 / 276152
    M5             6245081        455763            7.30%             1 /  1 /  5
    M6             4615020        620387           13.44%             3 /  0 / 119503
    M7             4311494         86555            2.01%             0 /  0 /  0
    Total         32045994       3254808           10.16%            14 /  3 / 662478

    5_global: slow corner setup WNS -435.5 ps, TNS -61487.7 ps
    5_global: fast corner hold WNS -119.4 ps, TNS -66742.1 ps

The die is 10% used, yet 10,036 gcells overflow: 9,976 of them with no horizontal capacity at all.

.. image:: top_route_congestion.png

The picture (``make congestion-picture-sfa_top``, flow/congestion_image.py, doubled with
``convert -filter point -resize 200%``) marks each congested
gcell red over the placement: every one lies inside a tile. The tiles take M1 to M6 and the top's
M7 is vertical, so no horizontal track crosses a tile, and a wire that the router takes straight
across one has nowhere to go (design review, item C4).

Why the wires cross the tiles
-----------------------------

A count on the clock-tree database of signal nets whose pins lie on both sides of a tile's
middle, within the tile's height: 871, 611, 755 and 551 nets across tiles 0 to 3 of the north row,
832, 607, 765 and 551 across the south row. A margin has about 2,400 horizontal tracks on M2, M4
and M6 after the reductions, so the margins could carry them; the nets do not reach the margins
because of where their pins and repeaters are:

- The SRAMs' write data pins (``wd_in``) face the tile beside them, along the SRAM's edge (294
  to 307 um for the bits below of the north row's third reference SRAM). The feeder drives each
  bit to the four SRAMs of a row on one net, and placement's repair buffered that net along a
  straight line at the pins' height: a repeater in the channel west of
  each tile and one east of it, for example ``net29767`` from (486.3, 294.6) to (620.0, 294.9),
  across tile 2.
- The merge's relay registers and their repeaters stand in the channels at the heights of the
  tiles' result pins, and chain from channel to channel across the tiles in the same way
  (``u_merge/net34138`` from (489.1, 323.5) to (620.4, 322.4)).

Detailed routing was started on this database and stopped: it reached 10% of its first pass in
9 minutes with 433,345 violations and 21.6 GB. The route stage now stops after the global route
when the top's overflow is not zero, and writes 5_global.odb for inspection; the top has no routed
database, GDS or whole sign-off run.

Margin taps
-----------

flow/margin_taps.tcl gives every pin inside a row, on a net of at most 16 pins that crosses a
tile, a BUFx4f of its own in the middle of the nearest margin, straight above or below it: a load
is driven from its buffer, a driver drives only its buffer. The net's wires then run along the
margin, and up or down a channel or strip. A development run (the placement stage from the kept
global placement, with the taps after legalization, then the clock tree and a global route as
above, 4 threads) put 4,671 buffers on 2,900 nets (4,649 still there after the clock tree's repair)::

    placement:  setup WNS -404.5 ps, TNS -245,922 ps     (without taps -77.5 ps)
    clock tree: setup WNS -509.7 ps, hold WNS -81.1 ps   (without taps -265.1 and -79.9 ps)
    M2 1874, M3 802, M4 3740, M5 210, M6 1476, M7 33:  total overflow 8,135   (without 662,478)

The overflow left lies on a few straight lines over tiles (nets of more than 16 pins, left
untapped) and at the west ends of the rows beside the feeder. The detours cost the crossing
paths about 330 ps more at placement. The placement stage now runs the taps at the top, and
``make route-sfa_top THREADS=8`` from placement gave the same placement and clock tree (4,671
taps, -404.5 and -509.7 ps) and this global route, after which the stage stopped as designed::

    M2 1783, M3 759, M4 3646, M5 171, M6 2124, M7 38:  total overflow 8,521 (7,772 congested gcells)
    5_global: slow corner setup WNS -637.0 ps, TNS -516625.3 ps
    5_global: fast corner hold WNS -161.6 ps, TNS -79801.8 ps
    route: the global route leaves 7772 congested gcells (...); detailed routing is not started

.. image:: top_route_congestion_taps.png

What to try next
----------------

- Tap the nets of more than 16 pins too, or tree them along the margins, and pipeline the
  crossing paths that the detours now miss: a register per slice in the margin for the SRAMs'
  write data, as the floorplan plan intends ("the wide margins carry each row's load bus").
- Or give the top a horizontal layer over the tiles: tiles with their signals and straps up to M5
  would leave M6 to the top.
- Judge either at global route before the clock tree is run again.
