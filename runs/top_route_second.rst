Top routing, second attempt
===========================

Four runs of the top's placement, clock tree and global route on the tile's final views,
8 threads, from the global placement of the record "Top routing, first attempt" (the
placement stage is now split in two: ``3_global.odb``, global placement with the scan chains
stitched, and ``3_place.odb``, repair, margin taps and setup repair, so that a change to
the second half reruns only that). The databases and logs stay in the build folder; the
figures below are copied from the stage logs and congestion reports.

What the first attempt's overflow was made of
---------------------------------------------

The congestion report of the first attempt's global route with margin taps (8,521 overflow
in 7,772 gcells) read per net: 5,943 of the overflow lay in gcells with no capacity at all,
on only 40 nets, each crossing a whole tile (224 gcells) or more:

- 8 nets of the hand-built clock distribution. Its repeaters ran along x first, at the height
  of the node they left, so a branch from a node beside one tile to a node beside the next
  crossed the tile between them (``clk_dist_1_0_clk`` from 662 to 794 um at 162 um).
- 10 signal nets that setup repair had re-buffered across a tile after the taps: it removed
  135 buffers after the clock tree, margin taps among them, and put one buffer in a channel to
  drive the write-data pins of two SRAMs on both sides of a tile (``net31547``, SRAMs 6 and
  7).
- 2-pin nets between repair buffers that the router took across a tile in the wrong L.

The rest (about 2,400) lay in gcells with some capacity, mostly at the west end: in the channel
between the rows over slice 0 (the SRAM wrappers' buffers of slices 1 and 5 and the write data
of the second half) and over the column of slice 0's SRAMs.

Run 1: corridors for the clock distribution, taps after every repair
--------------------------------------------------------------------

- flow/cts_blocks.tcl: the distribution's wires follow the shortest path whose horizontal runs
  cross no tile: an L either way round, or up or down to a corridor (the channel between the
  rows, or 4 um outside either row), along it and back. A repeater stands at each corner, so
  that the router cannot take the corner the other way round, and one every 70 um; one that
  would stand on a hard block slides along the path off it.
- The clock-tree and route stages call margin_taps again after their repair (prefixes
  ``margin_tap_cts`` and ``margin_tap_route``). Taps made dont_touch, so that repair could not
  remove them, stopped repair_design (RSZ-3006: no buffer before a dont_touch load).

::

    margin_taps: margin_tap_cts, 31 buffers in the margins on 96 nets that cross a tile
    4_cts: slow corner setup WNS -658.7 ps, TNS -525652.5 ps
    4_cts: fast corner hold WNS -100.1 ps, TNS -81882.5 ps
    4_cts: slow corner clock clk, 6161 registers, insertion 1110.7 ps (804.6 to 1162.9), spread 358.3 ps

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4553428        855907           18.80%             3 /  0 / 995
    M3             6408567        980610           15.30%             1 /  3 / 744
    M4             5912464        855351           14.47%             3 /  0 / 912
    M5             6245081        912332           14.61%             2 /  3 / 382
    M6             4615020        663901           14.39%             4 /  0 / 1435
    M7             4311494        314457            7.29%             1 /  1 / 27
    Total         32046054       4582558           14.30%            14 /  7 / 4495
    5_global: slow corner setup WNS -715.2 ps, TNS -586462.6 ps
    5_global: fast corner hold WNS -170.6 ps, TNS -105830.5 ps

Overflow 8,521 to 4,495 (3,843 gcells). The gcells without capacity now carried 1,960 of it on
20 nets: one clock repeater wire and 2-pin repair nets that the router took across a tile. The
corner repeaters made the distribution later (insertion 969 to 1,111 ps at SS), and the
balancing left 21 groups off the band: a distribution node that gave back padding froze every
group below it, so groups that needed padding got none (13 to 89 ps early). The groups below
such a node now stay free.

The worst paths after placement were the feeder's east-half stages: global placement had left
every one of them against the feeder's fence (write data of halves 1 and 3 at x 105 to 142 um,
job registers at 105 to 141 um), so the stage did nothing and the path to the far slice crossed
the die in one cycle (-385 ps into ``u_sram_ref7``, -404.5 ps into ``u_tile3``).

Run 2: east-half stages in the margins, taps before the repair
--------------------------------------------------------------

- flow/half_stages.tcl (new): each east half's stage registers and clock gates (424 cells) are
  spread over a 120 x 20 um box in the row's outer margin, next to the row, midway between the
  feeder's fence and the pins of the row's last slice (x 321 to 441 um). Fences for them made
  global placement diverge (GPL-0304 at the first iteration, with 12 and 24 um deep boxes).
- margin_taps moved ahead of the first repair, so that the repair would buffer the margin
  wires; setup repair runs with ``-skip_buffer_removal`` at the top.

Placement reached -269.0 ps at SS, but the first taps found only 106 pins to tap, the repair
then strung 5,933 buffers along straight lines across the tiles, and the clock-tree stage's
taps had to take 5,679 buffers on 3,941 nets: setup -1,219.8 ps after the tree. Stopped at
global routing.

Run 3: buffers of global placement taken out, taps after the repair
-------------------------------------------------------------------

The moved stage registers still drove an inverter beside the feeder (the scan flops have only
QN) and a chain of global placement's BUFx3 along the old wire. half_stages now moves each
register's output inverter with it (791) and takes out the placement buffers on the moved
cells' wires, on both sides (6,047), before the repair. The taps went back after the repair
(5,724 taps on 3,585 nets). Placement: -629.3 ps at SS. The worst path, write data into
``u_sram_ref3``, passed five margin taps: the repair had buffered the wire across the tiles,
its buffers stood in the channels, and each was tapped, so the wire ran from margin to row and
back four times. Stopped after placement.

Run 4: every pin at a row's height tapped, before the repair
------------------------------------------------------------

Pins in the strips beside the rows, at a row's height, are tapped too: those were the pins
that, left untapped, drew the repair's buffers across the tiles. The taps went back ahead of
the repair (4,588 taps on 1,950 nets). A first try missed by 865 ps after placement: the moved
inverters still belonged to the feeder's fence, and legalization pulled them back beside it,
280 um from the buffers that repair had put on their wires; they now leave the fence.

::

    timing: slow corner setup WNS -269.0 ps, TNS -5905.6 ps             (placement)
    margin_taps: margin_tap_cts, 3396 buffers in the margins on 1625 nets that cross a tile
    4_cts: slow corner setup WNS -789.4 ps, TNS -182572.6 ps
    Total         32046013       4574414           14.27%             3 /  3 / 4199
    5_global: slow corner setup WNS -842.4 ps, TNS -190496.2 ps
    5_global: fast corner hold WNS -155.1 ps, TNS -155939.8 ps

The channel between the rows and the west end were clear: 4,157 of the 4,199 overflow lay on
16 nets in gcells without capacity. Each was a wire that a legalized buffer had put across a
tile after the taps: buffers of global placement's repair that stood over a tile until
legalization moved them into a channel (``u_merge/place*``, 2,072 of the clock-tree stage's
taps), and the repair's own. The global route took 3 minutes.

Run 5: placement buffers out, taps on legal cells, 30 router iterations
-----------------------------------------------------------------------

- All 11,577 buffers of global placement's repair are taken out at the top (11,559 removed;
  the resizer keeps those on ports), the placement is legalized, and only then tapped (8,208
  taps on 3,188 nets); the repair follows.
- The clock-tree and route stages legalize before their taps.
- The global route takes 30 extra iterations at the top and goes on to detailed routing with at
  most 2,000 overflow left; detailed routing then stops after 20 iterations.

::

    timing: slow corner setup WNS -228.0 ps, TNS -6816.7 ps              (placement)
    cts_registers: after padding, group means at SS from 958.5 to 1068.7 ps
    margin_taps: margin_tap_cts, 74 buffers in the margins on 41 nets that cross a tile
    4_cts: slow corner setup WNS -508.6 ps, TNS -61449.5 ps
    4_cts: fast corner hold WNS -96.7 ps, TNS -91589.5 ps
    4_cts: slow corner clock clk, 6161 registers, insertion 1052.8 ps (738.9 to 1104.6), spread 365.7 ps
    Total         32046261       4469382           13.95%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:04:43
    5_global: slow corner setup WNS -533.8 ps, TNS -96529.1 ps
    5_global: fast corner hold WNS -145.7 ps, TNS -115917.4 ps

The top's global route has no overflow, for the first time. Six clock groups stay off the
band (-34 to -14 ps). The worst paths after the tree:

- the merge's margin stage of tile 0 to its relay in the east strip (-508.6 ps,
  ``u_merge/g_margin[0].px_data_hold[3]`` to ``px_relay_data[3]``): 515 um west to east plus
  the climb to the margin and back, in one cycle;
- the scan input of chain 6 to its first flop beside tile 6 (-434 ps);
- the tiles' free flags of the south row to the feeder's registers (-403 ps from ``u_tile6``);
- the SRAMs' address from the feeder (-340 ps into ``u_sram_ref5``);
- the reset from ``rst_n_core`` to the merge's valid registers (-321 ps) and the reset input to
  its synchronizer (-243 ps).

Detailed routing of run 5 started from the repaired global route (290 buffers on 259 nets,
no route taps needed) and was cut off in its first pass, when the machine it ran on was shut
down::

    iteration 0   8,172 violations at 90%, after about 30 minutes on 8 threads, 26 to 29 GB

No routed database was written. The next run starts the route stage again from the same
clock-tree database.
