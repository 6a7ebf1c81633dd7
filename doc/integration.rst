Ratchaburi-SFA integration notes
================================

The processor carries six Ratchaburi-SFA blocks, one per beamlet group. Each is the hard block
``sfa_top``, built in R0 on a die of 912.492 x 456.570 um (2.0:1) that is wide along its data
flow. Subfields and reference windows enter on the west edge, and pixels and offset records leave
on the east edge. The AHB-Lite pins are at the middle of the north edge, and the south edge has no
pins. Inside, eight tiles (``sfa_tile``, 127.872 x 168.000 um) stand in two rows of four, each east
of a column of its two SRAMs. The south row is mirrored (MX), which turns the clock pins of all
eight tiles toward the 10 um channel between the rows. The feeder is fenced into a 112.5 um strip
at the west end, and the merge with the east output registers into a strip of the same width at
the east end. Margins of 54.7 um north and south of the rows carry the buses. These are the
figures of run 6 (run record "Top routing, third attempt"), and Ratchaburi-SFA specification,
section Top size, derives them. The block is not signed off. Each figure below names the run or
command it comes from.


Pins
----

Signal pins are 0.2 um deep and 24 nm wide, on M4 on the west and east edges and on M5 on the
north edge. They sit on the ASAP7 platform's M4 and M5 tracks (48 nm pitch, first track 12 nm from
the block's origin). The floorplan stage spreads the pins of each section evenly, in the order
below, north to south on the west and east edges and west to east on the north edge. Positions are
pin centres, read back with openroad from the routed database of run 6, which has 831 signal pins
(553 west, 194 east and 84 north).

=====  ========================================  =====  =====================  ==========
edge   ports, in order along the edge            layer  span (um)              pitch (um)
=====  ========================================  =====  =====================  ==========
west   ``sf_valid``, ``sf_ready``                M4     y 454.6, 453.8
west   ``sf_id[15]`` to ``sf_id[0]``             M4     y 452.9 to 440.8       0.81
west   ``sf_data[255]`` to ``sf_data[0]``        M4     y 440.0 to 234.3       0.81
west   ``scan_in[0]`` to ``scan_in[8]``          M4     y 232.8 to 229.2       0.44
west   ``rst_n``, ``clk``, ``scan_en``           M4     y 228.7, 228.3, 227.9
west   ``scan_out[0]`` to ``scan_out[8]``        M4     y 227.4 to 223.8       0.44
west   ``ref_data[0]`` to ``ref_data[255]``      M4     y 222.3 to 3.7         0.86
west   ``ref_ready``, ``ref_valid``              M4     y 2.8, 2.0
east   ``rec_valid``                             M4     y 454.6
east   ``rec_data[63]`` to ``rec_data[0]``       M4     y 452.2 to 304.5       2.35
east   ``px_valid``                              M4     y 302.2
east   ``px_data[127]`` to ``px_data[0]``        M4     y 299.8 to 2.0         2.35
north  ``haddr[0]`` to ``haddr[7]``              M5     x 431.3 to 435.6       0.60
north  ``htrans[0]``, ``htrans[1]``, ``hsel``,   M5     x 436.1 to 439.7       0.60
       ``hwrite``, ``hsize[0]`` to ``hsize[2]``
north  ``hwdata[0]`` to ``hwdata[31]``           M5     x 440.4 to 458.9       0.60
north  ``hclk``, ``hresetn``                     M5     x 459.6, 460.1
north  ``hready``, ``hreadyout``, ``hresp``      M5     x 460.8 to 462.0       0.60
north  ``hrdata[0]`` to ``hrdata[31]``           M5     x 462.5 to 480.8       0.60
=====  ========================================  =====  =====================  ==========

- Note that ``sf_data`` starts with its top bit at the north end while ``ref_data`` starts with
  bit 0. Both buses have bit 0 nearest the middle of the edge.
- ``clk``, ``rst_n`` and the scan ports lie in front of the channel between the rows (y 223.3 to
  233.3 um), where the clock trunk starts.
- ``make check-floorplan-sfa_top`` on run 6 found no pin off its edge. It failed three pins
  (``hrdata[5]``, ``hrdata[23]``, ``hrdata[24]``) that sit on M5 tracks of the SRAM power straps.
  The fix moves them by about 1 um and is not yet in the flow. The final north pin positions may
  therefore differ (final build: not yet measured).


Clocks
------

========  ========  =========  ==========================
clock     ``func``  ``shift``  pin
========  ========  =========  ==========================
``clk``   1.0 GHz   100 MHz    west edge, y 228.3 um, M4
``hclk``  250 MHz   100 MHz    north edge, x 459.6 um, M5
========  ========  =========  ==========================

The two clocks are asynchronous. The crossings inside the block are synchronized requests and
acknowledges with held data, and the processor need not relate the clocks.

- ``clk`` runs as a trunk along the channel between the rows, and a binary tree reaches the four
  columns of tile clock pins. That tree is padded until the tiles' registers meet the mean arrival
  of the top's registers at SS.
- The top's other ``clk`` pins form 80 groups (45 clock gates with their registers, 19 register
  regions of an 8 x 4 grid, and the 16 SRAMs). A hand-built binary tree from the port reaches the
  group roots, and delay buffers balance the group means at SS, with the SRAMs 80 ps early.
- The distribution's wires keep to the channel between the rows and to the margins.
- ``hclk`` has a separate small tree over the 196 fabric flops near the north pins.

The clock insertion from the pin in run 6 is given below in ps, as the mean with its range. The
``clk`` figures count the tiles' and SRAMs' clock pins with the registers (6,161 pins). The routed
``clk`` figure at SS is in run record "Top routing, third attempt", and the others come from the
stage logs of the same run (``make cts-sfa_top`` and ``make route-sfa_top``).

===========  ==========================  ==========================  ===============================
clock        clock tree, run 6           routed, run 6               final build
===========  ==========================  ==========================  ===============================
``clk`` SS   1,106.4 (761.3 to 1,139.5)  1,116.2 (749.9 to 1,240.8)  (final build: not yet measured)
``clk`` FF   707.1 (489.4 to 770.9)      725.7 (489.8 to 834.4)      (final build: not yet measured)
``hclk`` SS  80.9 (79.6 to 82.1)         77.3 (75.3 to 79.7)         (final build: not yet measured)
``hclk`` FF  48.1 (46.9 to 49.1)         46.5 (44.3 to 48.6)         (final build: not yet measured)
===========  ==========================  ==========================  ===============================

After the tree the group means lay within 1,025.9 to 1,128.6 ps at SS, and 3 of the 80 groups
were outside the 30 ps band that the port budgets rely on. The port budgets count from the mean
clock arrival at the top's registers, not from the pin. The processor's clock tree must therefore
balance this insertion, about 1.1 ns at SS, against the registers of the readout, the renderer and
the stitcher. The final figures come from ``make check-clocks`` on the final routed build.


Resets
------

Each domain has its own active-low reset, and each can be asserted alone. Both clocks must run
during their resets. Ratchaburi-SFA specification, section Resets, gives the details.

===========  =======================  =========================  ==================================
reset        minimum length           assertion                  release
===========  =======================  =========================  ==================================
``rst_n``    24 ns, ``clk`` running   asynchronous, at once      synchronized on ``clk``
``hresetn``  16 ns, ``hclk`` running  at the next ``hclk`` edge  on an ``hclk`` edge, by the fabric
===========  =======================  =========================  ==================================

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
#. Assert both resets together at power-up, ``rst_n`` for at least 24 ns and ``hresetn`` for at
   least 16 ns. They may be released in either order.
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

- There are nine chains, on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 shift on
  ``clk``, and chain k holds top flops and threads the four chains of tile k. Chain 8 holds the
  ``hclk`` domain.
- In shift mode ``scan_en`` is 1, which also opens every clock gate through its test enable. The
  functional pins ``clk`` and ``hclk`` are the shift clocks, both at 100 MHz. Capture uses the
  ``func`` timing.
- The two ``DFFASRHQNx1`` flops of the ``rst_n`` synchronizer are on no chain, because no ASAP7
  scan flop has an asynchronous reset. The tester controls them through ``rst_n``.
- On the placed netlists, chains 0 to 7 have 9,212 to 10,674 stages and chain 8 has 196
  (``make check-scan SCAN_STAGE=place``, Ratchaburi-SFA README, section Status). One load of the
  longest chain takes 10,674 shift cycles, 106.7 us at 100 MHz. The lengths on the final netlist
  are open (final build: not yet measured).
- That check shifts with both resets held low and ``hclk`` a quarter period behind ``clk``.


Power
-----

The block has one supply, VDD and VSS, at 0.63 V at the SS corner.

- The supply pins are vertical M9 straps, 2.0 um wide, over the full core height (y 0.53 to
  456.04 um). The first VSS strap spans x 0.54 to 2.54 um, and the nets alternate every 3.2 um.
  The routed database of run 6 holds 143 VSS and 142 VDD straps.
- The feed points lie on a 50 um bump grid per rail. VSS bumps are at multiples of 50 um from the
  die origin, and the VDD grid is 25 um off in both directions. A 16 um pad joins all M9 straps of
  its net beneath it. Run 6's power grid stage wrote 396 VSS and 414 VDD points, which are the
  sources of the top's IR-drop analysis. The processor's bumps must land on these points.
- Below M9, M1 and M2 rails run under each row. M5 and M6 straps every 10.8 um cover the margins
  and strips, and M7 straps every 10.8 um and 2.0 um M8 straps every 10.0 um run across the die.
- Over each SRAM, M5 straps every 5.4 um meet its M4 supply pins. Each tile's supply pins are its
  M6 straps (every 5.4 um), which the top's M7 straps cross.

The 3% static IR limit per rail (18.9 mV) is split between the levels, because their drops add.

============  =====  =======  ==================  ===============================================
level         share  limit    measured from       result
============  =====  =======  ==================  ===============================================
``sfa_tile``  1.0%   6.3 mV   the tile's M6 pins  passes (tile sign-off run, figure not recorded)
``sfa_top``   2.0%   12.6 mV  the M9 feed points  (final build: not yet measured)
============  =====  =======  ==================  ===============================================

Note that the two shares take the whole 3%. No drop is left for the processor's grid above the
feed points. The SRAMs are taken at 6 mW per ``fakeram7_256x256`` and 4 mW per
``fakeram_256x128``. One tile measured 15.4 mW in its sign-off run (run record "Tile: whole
sign-off runs"). The power of the whole block is open (final build: not yet measured).


Layers over the block
---------------------

- The top routes signals on M2 to M7 and its clocks on M4 to M7. Its power uses M1, M2 and M5 to
  M9, and the M8 and M9 straps cover the whole core.
- The tiles close M1 to M6 over their whole area, and the SRAMs obstruct M1 to M4.
- All layers from M1 to M9 are therefore in use over the block, and the processor must route no
  signal across its outline. Wires between neighbours go around the block.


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
``clk``   in 450 / 0         in 450 / 0         ``scan_en``
``clk``   in 450 / 0         in 4,000 / 0       ``scan_in[7:0]``
``hclk``  in 1,600 / 0       in 4,000 / 0       ``scan_in[8]``
``clk``   hold only          out 4,000 / 0      ``scan_out[7:0]``
``hclk``  hold only          out 4,000 / 0      ``scan_out[8]``
========  =================  =================  ==========================================

- The ready outputs carry 450 ps because the readout and the renderer adjoin the block.
- ``rst_n`` asserts asynchronously. Its path is bounded to 1,000 ps with no hold check.
- ``hresetn`` also reaches a synchronizer on ``clk``, and that path is bounded to 2,600 ps.
- In ``func`` the scan outputs are checked for hold only, since they change only while
  ``scan_en`` is 1.
- The sign-off port tables differ from the constraints in two places. They give ``scan_in[8]``
  450 ps in ``func`` and ``scan_en`` 4,000 ps in ``shift``. The table above follows the
  constraints.


Not checked
-----------

- The top has no whole sign-off run and no GDS. Its routed database (run 6) has 9 DRC violations,
  and misses setup by 492.5 ps at SS and hold by 137.4 ps at FF.
- The flow writes no abstract, timing model or SDC of ``sfa_top`` yet, only those of the tile. The
  pins and layers above come from the floorplan and power grid scripts and the run 6 database.
- The top's IR drop and the block's power are not measured.
- Sign-off has not judged the port registers against the 30 ps band.
- The ``rst_n`` bound counts the clock tree's insertion and missed by 501.3 ps in run 6. The
  corrected constraint (run 7) is not yet in the flow.
- Flat timing across both levels and ``make check-clocks`` have run only on development
  netlists.
- The scan shift has run on placed netlists only, and the top's run is two-state.
- Only R0 has been built. No other orientation, no placement on a processor's track grid and no
  row of six blocks side by side has been checked.
