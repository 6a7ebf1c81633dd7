Ratchaburi-SFA integration notes
================================

The processor carries six Ratchaburi-SFA blocks, one per beamlet group. Each is the hard block
``sfa_top``, built in R0 on a die of 912.114 x 456.840 um (2.0:1) that is wide along its data
flow. Subfields and reference windows enter on the west edge, and pixels and offset records leave
on the east edge. The AHB-Lite pins are at the middle of the north edge, and the south edge has no
pins. Inside, eight tiles (``sfa_tile``, 127.872 x 168.000 um) stand in two rows of four, each east
of a column of its two SRAMs. The south row is mirrored (MX), which turns the clock pins of all
eight tiles toward the 10 um channel between the rows. The feeder is fenced into a 112.3 um strip
at the west end, and the merge with the east output registers into a strip of the same width at
the east end. Margins of 54.9 um north and south of the rows carry the buses. These figures are
read from the placed database of top run 12, and Ratchaburi-SFA specification, section Top size,
derives the sizes. The block is not signed off. Each figure below names its run or command.


Pins
----

Signal pins are 0.2 um deep and 24 nm wide, on M4 on the west and east edges and on M5 on the
north edge. They sit on the ASAP7 platform's M4 and M5 tracks (48 nm pitch, first track 12 nm from
the block's origin). The floorplan stage spreads the pins of each section evenly, in the order
below, north to south on the west and east edges and west to east on the north edge, where it
skips the M5 tracks of the power straps. Positions are pin centres, read back from the placed
database of top run 12, which has 831 signal pins (553 west, 194 east and 84 north).

=====  ========================================  =====  =====================  ==========
edge   ports, in order along the edge            layer  span (um)              pitch (um)
=====  ========================================  =====  =====================  ==========
west   ``sf_valid``, ``sf_ready``                M4     y 454.9, 454.0
west   ``sf_id[15]`` to ``sf_id[0]``             M4     y 453.2 to 441.1       0.81
west   ``sf_data[255]`` to ``sf_data[0]``        M4     y 440.3 to 234.5       0.81
west   ``scan_in[0]`` to ``scan_in[8]``          M4     y 233.0 to 229.4       0.44
west   ``rst_n``, ``clk``, ``scan_en``           M4     y 228.9, 228.5, 228.1
west   ``scan_out[0]`` to ``scan_out[8]``        M4     y 227.6 to 224.0       0.44
west   ``ref_data[0]`` to ``ref_data[255]``      M4     y 222.5 to 3.7         0.86
west   ``ref_ready``, ``ref_valid``              M4     y 2.8, 2.0
east   ``rec_valid``                             M4     y 454.9
east   ``rec_data[63]`` to ``rec_data[0]``       M4     y 452.5 to 304.7       2.35
east   ``px_valid``                              M4     y 302.3
east   ``px_data[127]`` to ``px_data[0]``        M4     y 300.0 to 2.0         2.35
north  ``haddr[0]`` to ``haddr[7]``              M5     x 431.1 to 435.4       0.60
north  ``htrans[0]``, ``htrans[1]``, ``hsel``,   M5     x 435.9 to 439.5       0.60
       ``hwrite``, ``hsize[0]`` to ``hsize[2]``
north  ``hwdata[0]`` to ``hwdata[31]``           M5     x 440.2 to 458.7       0.60
north  ``hclk``, ``hresetn``                     M5     x 459.4, 459.9
north  ``hready``, ``hreadyout``, ``hresp``      M5     x 460.6 to 461.8       0.60
north  ``hrdata[0]`` to ``hrdata[31]``           M5     x 462.3 to 480.6       0.59
=====  ========================================  =====  =====================  ==========

- Note that ``sf_data`` starts with its top bit at the north end while ``ref_data`` starts with
  bit 0. Both buses have bit 0 nearest the middle of the edge.
- ``clk``, ``rst_n`` and the scan ports lie in front of the channel between the rows (y 223.5 to
  233.5 um), where the clock trunk starts.
- ``make check-floorplan-sfa_top`` on top run 12 found no pin off its edge. It failed six pins
  (``haddr[3]``, ``hrdata[5]``, ``hrdata[23]``, ``hrdata[24]``, ``hwdata[6]``, ``hwdata[24]``) on
  M5 tracks of the SRAM straps. They are not moved, because moving three pins by about 1 um made
  the top's global placement diverge (Ratchaburi-SFA design review, item D5). The north pin
  positions may therefore still change.


Clocks
------

========  ========  =========  ==========================
clock     ``func``  ``shift``  pin
========  ========  =========  ==========================
``clk``   1.0 GHz   100 MHz    west edge, y 228.5 um, M4
``hclk``  250 MHz   100 MHz    north edge, x 459.4 um, M5
========  ========  =========  ==========================

The two clocks are asynchronous. The crossings inside the block are synchronized requests and
acknowledges with held data, and the processor need not relate the clocks.

- ``clk`` runs as a trunk along the channel between the rows, and a binary tree reaches the four
  columns of tile clock pins. It is padded until the tiles' registers, 327.5 ps behind their pins
  at SS, meet the mean arrival of the top's registers (top run 12 after the tree: tile pins at
  792.4 to 794.0 ps at SS, tile registers 1.3 ps early at SS and 11.9 ps late at FF).
- The top's other ``clk`` pins form 82 groups (45 clock gates with their registers, 21 register
  regions of an 8 x 4 grid, and the 16 SRAMs). A hand-built tree from the port, whose wires keep
  to the channel between the rows and to the margins, reaches the group roots, and delay buffers
  balance the group means at SS, with the SRAMs 80 ps early.
- ``hclk`` has a separate small tree over the 196 fabric flops near the north pins.

The table gives the clock insertion from the pin in ps, as the mean of early and late arrival
with its range. The ``clk`` figures include the clock pins of the 16 SRAMs and the eight tiles
(6,185 pins). They come from the logs of the clock-tree stage and of the final stage, on the
routed and extracted database, of top runs 12 and 14. Run 14 has run 12's clock tree.

===========  ==========================  ==========================  ==========================
clock        clock tree, top run 12      routed, top run 12          routed, top run 14
===========  ==========================  ==========================  ==========================
``clk`` SS   1,122.0 (794.6 to 1,278.9)  1,107.1 (804.2 to 1,276.6)  1,098.8 (803.3 to 1,264.6)
``clk`` FF   716.0 (508.4 to 873.8)      712.3 (526.4 to 873.1)      706.3 (525.7 to 861.2)
``hclk`` SS  157.9 (150.3 to 171.5)      156.7 (144.9 to 171.8)      156.8 (140.5 to 172.5)
``hclk`` FF  99.5 (92.7 to 112.1)        101.5 (91.1 to 117.4)       101.7 (87.7 to 114.7)
===========  ==========================  ==========================  ==========================

After padding in top run 12 the group means lay within 1,036.8 to 1,131.4 ps at SS, and
one group (register region 7_0) stayed 30.2 ps ahead of its target. The port budgets count from
the mean arrival at the registers, so the processor's clock tree must balance this insertion,
about 1.1 ns at SS and 0.71 ns at FF, against the registers of the readout, the renderer and the
stitcher. Sign-off on top run 12 found a port skew of 55.3 ps at SS against its 50 ps limit (10 of
727 port registers over) and 188 clock pins over the 60 ps slew limit at TT (run record "Top
routing, sixth attempt", Ratchaburi-SFA design review, item D19).


Resets
------

Each domain has its own active-low reset, and each can be asserted alone. Both clocks must run
during their resets. Ratchaburi-SFA specification, section Resets, gives the details.

===========  ========================  =========================  ==================================
reset        minimum length            assertion                  release
===========  ========================  =========================  ==================================
``rst_n``    4 ``hclk`` + 4 ``clk``    asynchronous, at once      synchronized on ``clk``
             periods, 20 ns in
             ``func`` (specified as
             24 ns), 80 ns in
             ``shift``
``hresetn``  3 ``hclk`` + 4 ``clk``    at the next ``hclk`` edge  on an ``hclk`` edge, by the fabric
             periods in whole
             ``hclk`` cycles, 16 ns
             in ``func``, 70 ns in
             ``shift``
===========  ========================  =========================  ==================================

- ``rst_n`` forces ``sf_ready`` and ``ref_ready`` low at once. ``px_valid`` and ``rec_valid`` may
  stay high until the third rising ``clk`` edge after ``rst_n`` falls.
- ``rst_n`` clears the tiles, the feeder queues, the merge, the record sequence number,
  DONE_COUNT, LAST_ID and the compute copies of CTRL and SCORE_MIN. Jobs in flight are lost. The
  fabric keeps CTRL, SCORE_MIN and ERROR and shows the reset in STATUS[9].
- ``hresetn`` returns CTRL (0x0000FF01), SCORE_MIN (0x00008000) and ERROR to their reset values.
  ``hreadyout`` is 1 during the reset. Jobs, DONE_COUNT and LAST_ID continue on the compute side,
  but the fabric reads them as 0 until its first status snapshot after the reset.
- When either reset ends, the fabric sends CTRL and SCORE_MIN to the compute side again. After
  ``rst_n`` the streams stay stalled until that copy arrives.

We suggest this order:

#. Start ``clk`` and ``hclk``, and keep both running through the resets.
#. Assert both resets together at power-up, each for at least its minimum length in the table
   above. They may be released in either order.
#. Release the readout and the renderer with the same ``rst_n``. They must restart on a subfield
   boundary, because the streams carry no end marker (Ratchaburi-SFA interfaces, section Where
   requests meet).
#. Ignore ``px_valid`` and ``rec_valid`` until the third ``clk`` edge. With ``rst_n`` low from
   power-up there is no falling edge, and a gate-level run from random flop values showed a
   record in cycle 1 (run record "Tile: whole sign-off runs", first run).
#. CTRL leaves reset with the block enabled and all eight tiles in the mask. If other settings are
   needed, write CTRL and SCORE_MIN before the sources send data, and wait for STATUS[10] to read
   0. DONE_COUNT and LAST_ID answer with an error while STATUS[9] is 1.


Scan
----

- There are nine chains, on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chain k of 0 to 7 shifts on
  ``clk``, enters tile k from ``scan_in[k]``, threads its four chains and then the top's flops
  nearest that tile, in the order of the clock tree's leaves. Chain 8 holds the ``hclk`` domain.
- In shift mode ``scan_en`` is 1, which also opens every clock gate through its test enable. The
  functional pins ``clk`` and ``hclk`` are the shift clocks, both at 100 MHz. Capture uses the
  ``func`` timing.
- The two ``DFFASRHQNx1`` flops of the ``rst_n`` synchronizer are on no chain, because no ASAP7
  scan flop has an asynchronous reset. The tester controls them through ``rst_n``.
- On the final netlist of top run 14 chains 0 to 7 have 9,601 to 10,064 stages, 9,031 of them in
  the tile, and chain 8 has 196 (``make check-scan-sfa_top``, run record "Top routing, seventh
  attempt"). They were traced and shifted with both resets low and ``hclk`` a quarter period
  behind ``clk``. Chains 2, 5 and 6 invert, and the tester must take each chain's polarity from the handed-off
  netlist. One load of the longest chain takes 10,064 shift cycles, 100.6 us at 100 MHz.


Power
-----

The block has one supply, VDD and VSS, at 0.63 V at the SS corner.

- The supply pins are vertical M9 straps, 2.0 um wide, over the full core height (y 0.53 to
  456.31 um). The first VSS strap spans x 0.54 to 2.54 um, and the nets alternate every 3.2 um.
  The power grid database of top run 12 holds 143 VSS and 142 VDD straps.
- The feed points lie on a 50 um bump grid per rail. VSS bumps are at multiples of 50 um from the
  die origin, and the VDD grid is 25 um off in both directions. A 16 um pad joins all M9 straps of
  its net beneath it. The power grid stage of top run 12 wrote 396 VSS and 414 VDD points, which
  are the sources of the top's IR-drop analysis. The processor's bumps must land on these points.
- Below M9, M1 and M2 rails run under each row. M5 and M6 straps every 10.8 um cover the margins
  and strips, and M7 straps every 10.8 um and 2.0 um M8 straps every 10.0 um run across the die.
- Over each SRAM, M5 straps every 5.4 um meet its M4 supply pins. Each tile's supply pins are its
  M6 straps, which the top's M7 straps cross.

The 3% static IR limit per rail (18.9 mV) is split between the levels in their locked sign-off
limits, because their drops add.

============  =====  =======  ==================  ===========================================
level         share  limit    measured from       result
============  =====  =======  ==================  ===========================================
``sfa_tile``  1.0%   6.3 mV   the tile's M6 pins  2.87 mV on VDD, 2.19 mV on VSS (tile run 11)
``sfa_top``   2.0%   12.6 mV  the M9 feed points  not measured on any top run
============  =====  =======  ==================  ===========================================

The tile's figures come from the IR check of its passing sign-off run, at the TT supply of 0.70 V
(0.41% and 0.31%), in which one tile drew 13.9 mW on the workload (run record "Tile routing, sixth
attempt"). Note that the two shares take the whole 3%. No drop is left for the processor's grid
above the feed points. The SRAMs are taken at 6 mW per ``fakeram7_256x256`` and 4 mW per
``fakeram_256x128``. The power of the whole block is not measured.


Layers over the block
---------------------

- The top routes signals on M2 to M7 and its clocks on M4 to M7. Its power uses M1, M2 and M5 to
  M9, and the M8 and M9 straps cover the whole core.
- The tiles close M1 to M6 over their whole area, and the SRAMs obstruct M1 to M4.
- All layers from M1 to M9 are therefore in use over the block, and the top's hand-off abstract
  closes every layer that the top uses. The processor must route no signal across the outline.


Port budgets
------------

The budgets count from the mean clock arrival at the top's registers. The inputs are driven by
``BUFx4_ASAP7_75t_L``, and the outputs see 5 fF, or 10 fF on the east edge. Setup is timed at SS
and hold at SS and FF, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The table gives the
delay outside the block in ps, as maximum / minimum.

========  =================  =================  ==========================================
clock     ``func``           ``shift``          ports
========  =================  =================  ==========================================
``clk``   in 450 / 0         in 450 / 0         ``sf_valid``, ``sf_data``, ``sf_id``,
                                                ``ref_valid``, ``ref_data``
``clk``   out 450 / 0        out 450 / 0        ``sf_ready``, ``ref_ready``
``clk``   out 550 / 0        out 550 / 0        ``px_valid``, ``px_data``, ``rec_valid``,
                                                ``rec_data`` (10 fF)
``hclk``  in 1,600 / 0       in 1,600 / 0       ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
                                                ``hsize``, ``hwdata``, ``hready``, ``hresetn``
``hclk``  out 1,600 / 0      out 1,600 / 0      ``hreadyout``, ``hresp``, ``hrdata``
``clk``   in 0, bound 1,000  in 0, bound 1,000  ``rst_n``
both      held at 0          in 4,000 / 0       ``scan_en``, against ``clk`` and against ``hclk``
``clk``   hold only          in 4,000 / 0       ``scan_in[7:0]``
``hclk``  hold only          in 4,000 / 0       ``scan_in[8]``
``clk``   hold only          out 4,000 / 0      ``scan_out[7:0]``
``hclk``  hold only          out 4,000 / 0      ``scan_out[8]``
========  =================  =================  ==========================================

- The ready outputs carry 450 ps because the readout and the renderer adjoin the block.
- ``rst_n`` asserts asynchronously. Its 1,000 ps bound counts from the pin's own edge, without the
  tree's insertion, and hold is not checked (Ratchaburi-SFA design review, item D3).
- ``hresetn`` also reaches a synchronizer on ``clk``, and that path is bounded to 2,600 ps.
- In ``func`` the scan ports are checked for hold only, because they change only in shift, and
  ``scan_en`` is held at 0.
- In ``shift`` ``scan_en`` is left free, so its network to every scan flop and every clock gate's
  test enable is timed against the tester's 4,000 ps, like the other scan ports. It reaches both
  clocks' scan flops without a synchronizer, so it has the budget against each clock, and each
  domain's SE pins are checked for setup and hold against their own clock's launch (chain 8's
  against ``hclk``). The launch against the other clock is bounded to 10,000 ps without clock
  latency, as a crossing, and its hold is not checked.
- The hand-off SDC files are these constraints. On the layout, ``::clock_tree_built`` must be set
  to 1 before they are read, or the budgets count from the ideal clock edge.


Not checked
-----------

- The top is not signed off, and no whole sign-off run of it has finished. The layout of the
  current RTL, constraints and flow, top run 20, has been built from an empty folder to its GDS
  (run record "Top hold repair on the global routes"); routed and extracted it misses setup by
  454.5 ps at SS and hold by 32.0 ps at FF, with 242 pins over the slew limit at SS; sign-off's
  single-check runs on it fail slack, electrical, clocks and exceptions and pass fourteen other
  checks. The routed tops before run 19 hold the feeder before its busy-bit mend. On run 14 single-check runs passed
  structure, equivalence, RTL, crossings, the power grid, placement, power and macros, and failed
  slack and electrical (run record "Top routing, seventh attempt").
- DRC, LVS, IR drop, gate-level simulation, the routing check and sign-off's clock check have not
  been run to the end on any top. Flat timing across both levels (``make check-flat-timing``)
  has run only on tile run 11 with top run 14, where it failed. In shift the top meets hold from
  ``scan_en`` at the scan flops of both clocks by 17.4 ps at the worse corner on run 20, routed
  and extracted after the ECO stage, in the flow's view; sign-off has not read it.
  The top's scan shift is two-state.
- ``make handoff`` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from their
  final databases into ``build/handoff`` (Ratchaburi-SFA README, section Use). The top's Liberty
  models are estimates, since the SRAMs have a typical model only. The views of tile run 11 and
  top run 14 have been written this way, both of the RTL before the feeder's busy-bit mend, and
  none has been read back into another tool.
- Only R0 has been built. No other orientation, no placement on a processor's track grid and no
  row of six blocks side by side has been checked.
