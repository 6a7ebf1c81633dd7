Ratchaburi-SFA specification
============================

Ratchaburi-SFA is the subfield assembler of one beamlet group of the inspection processor. A feeder
at the top writes each 64 x 64 subfield of unsigned 8-bit beamlet pixels, together with its 72 x 72
rendered reference window, into the SRAM pair of one of eight correlation tiles. The tile correlates
the pair at all 81 integer offsets within 4 px, fits the peak to 1/16 px, resamples the subfield at
that offset and hands back an offset record and 256 pixel beats. A merge at the east edge puts the
eight result streams onto one port. The processor carries six assemblers, one per beamlet group.
Ports, stream formats, the record and the control registers are specified in Ratchaburi-SFA
interfaces.


Levels, clocks and modes
------------------------

We harden two levels.

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``sfa_tile``
     - one correlation tile, parameter ``LANES`` = 9 (legal 7 to 12), placed eight times as
       ``u_tile0`` to ``u_tile7``
   * - ``sfa_top``
     - the eight tiles, the 16 SRAMs (``u_sram_sf0..7`` of ``sfa_sram_sf`` holding
       ``fakeram_256x128``, ``u_sram_ref0..7`` of ``sfa_sram_ref`` holding ``fakeram7_256x256``),
       the feeder, the merge, the AHB-Lite slave and the reset logic

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - compute, tiles and top
     - 1.0 ns
     - 10 ns
   * - ``hclk``
     - AHB-Lite fabric, top only
     - 4.0 ns
     - 10 ns

The two clocks are asynchronous. In mode ``func`` ``scan_en`` is 0, and in mode ``shift`` it is 1.
Capture uses the ``func`` timing. Setup is closed at SS 0.63 V 100 C and hold at FF and SS, with
5% OCV, 30 ps setup uncertainty and 8 ps hold uncertainty in every mode.


Arithmetic
----------

The reference model and the RTL both follow this section bit for bit. N is 4096, the pixel count of
a subfield.

Offsets and groups
~~~~~~~~~~~~~~~~~~

- Offset index o = 9(dy + 4) + (dx + 4) runs from 0 to 80 in raster order, so dx = (o mod 9) - 4 and
  dy = (o div 9) - 4.
- Lanes take consecutive offsets as a group. A group starting at o0 ends before
  min(o0 + LANES, 81, 9(o0 div 9 + 2)), so it never reaches a third dy row.
- At LANES = 9 there are nine groups, and group g is the row dy = g - 4. At LANES = 11 the rule moves
  offset 54 from group 4 to group 5.

Sums
~~~~

For every pixel (x, y) of the subfield, I = subfield(x, y) and R = window(x + dx + 4, y + dy + 4).

.. list-table::
   :header-rows: 1

   * - sum
     - over
     - width
     - largest value
   * - SI, SII
     - I, I squared, once per subfield
     - 20, 28
     - 1,044,480 and 266,342,400
   * - SR, SRR
     - R, R squared, per offset
     - 20, 28
     - as above
   * - SIR
     - I times R, per offset
     - 28
     - 266,342,400

All sums are exact unsigned integers.

Score
~~~~~

- vI = N SII - SI^2 and vR = N SRR - SR^2. Both lie in [0, 2^40).
- num = N SIR - SI SR, signed.
- root = floor(sqrt(vI vR)), taken over an 80-bit radicand.
- If root is 0, the score is 0 with the flat flag set and the saturation flag clear.
- Otherwise q = num 2^15 / root, truncated toward zero, and score = clamp(q, -32768, 32767) in signed
  Q1.15. The saturation flag is set when q differs from the score.

The magnitude of num is at most sqrt(vI vR), and num is an integer, so its magnitude is at most
root. Therefore q lies in [-32768, 32768] and only +32768 (a perfect match) saturates.

The score unit has two engines that take alternate offsets. Each is a fixed-iteration square root,
two root bits per cycle, followed by a restoring divide. The time per score does not depend on the
data.

Peak
~~~~

- The peak is the offset with the largest score.
- A tie goes to the smallest \|dx\| + \|dy\|, then to the lowest o. A blank window or a line-shaped
  window therefore reports no shift.
- If root is 0 at the peak, the tile reports dx16 = dy16 = 0 with the flat flag and both edge flags
  clear, and no fit is made.
- The record carries the peak score and the peak's saturation flag.

Subpixel fit
~~~~~~~~~~~~

Along x, with s0 the peak score and s-, s+ the scores at dx - 1 and dx + 1 in the same dy row:

- At dx = -4 or +4, fx = 0 and the edge x flag is set.
- Otherwise d = s- - 2 s0 + s+. If d is 0, fx = 0.
- Otherwise fx = 8 (s- - s+) / d, rounded half away from zero and clamped to [-8, 8].
- dx16 = 16 dx + fx, in sixteenths of a pixel.

The y fit is the same along dy. Because an edge peak gets fx = 0, dx16 and dy16 lie in [-64, 64]. The
gather accepts [-72, 72], which is the range of the 8-bit field and of a unit-level test.

Gather
~~~~~~

Output pixel (x, y) samples the subfield at (x - dx16/16, y - dy16/16).

- u = 16x - dx16, ix = floor(u / 16), fx = u mod 16. Likewise v = 16y - dy16, iy and fy.
- The four source pixels are at columns ix, ix + 1 and rows iy, iy + 1, each clamped to 0..63.
- Their weights are (16 - fx)(16 - fy), fx(16 - fy), (16 - fx)fy and fx fy, which sum to 256.
- out = (weighted sum + 128) >> 8, which rounds half up and always fits 8 bits.

Since iy = y + floor(-dy16 / 16), output row y uses source rows clamp(iy) and clamp(iy + 1), and row
clamp(iy) is the row clamp(iy + 1) of the output row before.


Tile pipeline and schedule
--------------------------

The tile is built in data-flow order:

- The loader reads one 16-px subfield word every 16 cycles into a shift register that broadcasts one
  pixel per cycle in raster order to all lanes. It also reads reference words into a staging
  register and writes two 32-bit chunks (4 px each) per cycle into the register file.
- The reference-row register file has 16 entries of 32 bits in standard cells, two write ports and
  one read port per lane. Entry {h, j mod 8} holds chunk j of reference row r, with half
  h = (r + g) mod 2 in group g. At LANES = 9 this is y mod 2, so the last row of one group and the
  first row of the next sit in different halves and the free half always preloads the next row.
- Lane k reads chunk (x + dx + 4) >> 2 of row y + dy + 4 and selects one byte. The read goes from the
  lane's address register through a 16:1 mux to the lane's operand register in one cycle.
- Each lane forms I R and R R in pipelined 8 x 8 multipliers and accumulates SR, SRR and SIR. SI and
  SII are accumulated once per subfield. At the end of a group the sums move to a holding bank, so
  the next group starts at once. Idle lanes of a partial group are clock-gated.
- The score unit, the score store with peak and fit, and the gather follow as specified above.

At a LANES value other than 9 a group spans two dy rows and the loader may stall the lanes at a row
change. Those builds must compute the same results, but only LANES = 9 is held to the throughput.

A job runs through these phases. The SRAM ports change hands as described in Ratchaburi-SFA
interfaces, section SRAM ports.

.. list-table::
   :header-rows: 1

   * - phase of job n on tile t
     - cycles
     - SRAM use
   * - job start after the later last input beat, then preload
     - about 10, fixed
     - tile takes both ports
   * - nine groups of 4,096 pixels
     - 36,864
     - subfield read 1 in 16, reference about 1 in 20
   * - score tail of the last group, then peak and fit
     - about 140
     - reference port released, window n+1 loads
   * - request and grant, then gather (4 + 256 reads)
     - about 260
     - subfield read every cycle, then released
   * - feeder loads subfield n+1
     - 256
     - subfield written every cycle
   * - tile period
     - about 37,530
     -

The score tail is the time the two engines need for the last group's nine scores, about 130 cycles
after its last pixel. The scores of earlier groups are computed during the next group.

.. list-table::
   :header-rows: 1

   * - tile period
     - cycles
     - subfields per second, 8 x 10^9 / period
   * - design
     - 37,530
     - 213,200
   * - target (2% over 36,864)
     - 37,600
     - 212,770
   * - limit (requirements, item 3)
     - 38,095
     - 210,000

The sustained workload run of the testbench reports the measured figure
(``bench_subfields_per_second``, at least 210,000).


Latency
-------

Subfield latency is counted in ``clk`` cycles from the transfer edge of the later of the two last
input beats of a subfield (subfield beat 127 and window beat 161) to the edge that samples its
``rec_valid`` at the east port. Every phase above has a fixed length and the score engines take constant time, so the
latency does not depend on the data. It is constant while subfields arrive no faster than one per
4,762 cycles, because packets then leave at least 4,762 cycles apart and the merge never makes a tile
wait. Our estimate is about 37,040 cycles. The rated run measures it and checks that it is the
same for every subfield.

Gather path
~~~~~~~~~~~

The gather reads the four words of source row clamp(iy(0)) as a preload, then the four words of row
clamp(iy(y) + 1) for each output row y, one read per cycle without a gap (260 reads). A clamped row
is read again for every output row that uses it, so the schedule is the same at the edges as in the
middle. The tile asks the merge for the east port before the first gather read (Ratchaburi-SFA
interfaces, section Result packets), so the 256 beats leave one per cycle without a stall.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - E0
     - subfield SRAM captures the read
   * - E1
     - tile input register (``sfm_rdata``)
   * - E2
     - row buffer
   * - E3, E4
     - two interpolation stages
   * - E5
     - tile output register
   * - E6
     - top register in the row's margin
   * - E7
     - merge register
   * - E8
     - east output register (``px_data``)

Every tile has the same top stages, so the figure does not depend on the tile. When the gather
issues a read in cycle c, the tile's address flop holds it in cycle c + 1, the SRAM captures it at
the end of that cycle (E0), and the data is in the tile input register in cycle c + 3.

We measure the gather path as E8 - E0 in cycles, where E0 belongs to the read of the last word that
the beat uses. Beat b of a row uses words b - 1 to b + 1 of each source row, clamped to 0..3, and
words count whether or not their weight is zero. The last of these is word min(b + 1, 3) of row
clamp(iy + 1).

- Beats 0, 1 and 2 of a row take 8 cycles.
- Beat 3 takes 9 cycles, because it uses the same last word as beat 2 and leaves one cycle later.
- The limit is 10 cycles (requirements, item 4).

Words of row clamp(iy) were read for the previous output row and wait in the row buffer for up to
one more row of reads (four cycles). The measurement starts at the last word, as the requirement
states.


Resets
------

Each domain has its own active-low reset, and each can be asserted alone. Both clocks must run
during their resets.

- ``rst_n`` clears the ``sfa_reset_sync`` pair (``DFFASRHQNx1``) at once. Its output ``rst_n_fast``
  forces ``sf_ready`` and ``ref_ready`` low at once through a gate after their flops.
- ``rst_n_fast`` passes through two more flops to give ``rst_n_core``, which asserts and releases on
  ``clk`` edges. It is the synchronous reset of every compute flop, and it reaches the tiles'
  ``rst_n`` pins through a reset pipe of two flops per row.
- ``px_valid`` and ``rec_valid`` are cleared only by ``rst_n_core``. They may stay high until the
  third rising ``clk`` edge after ``rst_n`` falls, and are low from that edge on. A packet cut
  short this way is seen by the stitcher through the record sequence number.
- ``hresetn`` is released on an ``hclk`` edge by the fabric and is the synchronous reset of every
  fabric flop directly, so the slave leaves reset in the same cycle as the master. ``hreadyout`` is
  1 during the reset.
- Every clock-gate enable is forced on while its domain is in reset, so gated flops see edges and
  clear.
- The held data registers of the clock-domain crossings have no reset. Only their request and
  acknowledge flops are reset, so a reset never changes data while the other side samples it.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - Clears the tiles, feeder queues, allocated bits, merge, record sequence number, DONE_COUNT,
       LAST_ID and the compute copies of CTRL and SCORE_MIN. Jobs in flight are lost and SRAM
       contents are no longer used. The compute copy of CTRL.enable is 0 until the first update
       arrives, so no tile is allocated on stale settings. The fabric side keeps CTRL, SCORE_MIN and
       ERROR, and shows the reset in STATUS[9] (Ratchaburi-SFA interfaces, section Control
       registers). When the reset ends the fabric sends CTRL and SCORE_MIN again.
   * - ``hresetn``
     - Returns CTRL, SCORE_MIN and ERROR to their reset values and abandons any crossing in flight.
       When the reset ends the fabric sends CTRL and SCORE_MIN again, so the compute side takes the
       reset values. Jobs, DONE_COUNT and LAST_ID continue.

With both resets together, each side does as above and the resend after the later release leaves
the two sides in agreement.

The streams carry no end marker, so after ``rst_n`` the pairing of windows with subfields rests on
the integration rule for the readout and renderer in Ratchaburi-SFA interfaces, section Where
requests meet.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 24 ns with ``clk`` running.

- ``rst_n_fast`` falls at once, ``rst_n_core`` two ``clk`` edges later and the tiles' ``rst_n`` two
  edges after that. The tile flops clear at the next edge, so the last compute flop is cleared at
  the fifth edge, 5 ns after ``rst_n`` falls.
- The fabric sees ``rst_n_core`` through a two-flop synchronizer on ``hclk``. It is certain to do so
  when ``rst_n_core`` stays low for three ``hclk`` cycles, 12 ns, which start at most 2 ns after
  ``rst_n`` falls.
- A request and acknowledge round that was in flight then settles within one ``hclk`` cycle and two
  ``clk`` cycles, 6 ns.
- The sum is 20 ns. We specify 24 ns, six ``hclk`` periods.

``hresetn`` must stay low for at least four ``hclk`` cycles, 16 ns, with ``hclk`` running. The first
edge clears the fabric flops. The compute side sees ``hresetn`` through its own synchronizer within
three ``clk`` cycles and clears its side of both crossings, and the remaining three ``hclk`` cycles
cover that view and the settling of a crossing that was in flight.


Scan and clock gating
---------------------

- Every flop is a scan flop (``SDFH``), swapped in after synthesis by the flow and stitched after
  placement. No chain crosses a clock domain.
- The two ``sfa_reset_sync`` flops stay out of the chains, because no ASAP7 scan flop has an
  asynchronous reset.
- The tile has four chains. The top has nine. Chains 0 to 7 are compute chains, and chain k threads
  the four chains of tile k. Chain 8 holds the ``hclk`` domain.
- Clock gates are ``ICGx1_ASAP7_75t_L`` cells inside ``sfa_clock_gate``, with the test enable tied to
  ``scan_en`` and the enable ORed with the domain's reset. They gate the register-file entries, idle
  lanes, the score unit, the score store and the gather.


Floorplan and clocking
----------------------

Tile size
~~~~~~~~~

- The tile holds about 6,900 flops. As scan flops of 0.36 um2 they take about 2,500 um2.
- The other 18,100 cells average about 0.08 um2, so 25,000 cells average 0.16 um2 and need about
  4,000 um2.
- Repair and the clock tree add about 17%, which gives 4,700 um2, and 52% utilization gives about
  9,000 um2.
- The tile takes the SRAM height, 84 um, so that slices line up, and is then 108 um wide
  (9,072 um2).

The tile is laid out west to east as the data flows. The west strip holds the input registers,
loader and job control. The register-file band, 15 um wide, lies east of it. Its 512 storage bits
run as vertical trunks on M3 and M5, using 70% of the 728 tracks that a 15 um band offers. Each
lane's read mux sits inside the band at the lane's height, so only its 8 selected bits leave the
band. The nine lanes are stacked north to south east of the band in strips of about 9.3 um, each
with its operand register next to the band, within 20 um of its mux (requirements, item 7). The east
strip holds the score unit, score store, peak and fit, the gather and the output registers. The
gather's subfield data crosses the tile on M4 and M6 without a pipeline register.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - 422
     - ``rfm_rdata`` on M4 and ``sfm_rdata`` on M6, both at the heights of the SRAM read pins (0 to
       37 um), so they cross channel B straight. Addresses and read enables at 78 to 84 um, beside
       the SRAM address pins. Job and free signals between them.
   * - east
     - 183
     - result packet, ordered to match the bus in channel C
   * - south
     - 11
     - ``clk``, ``rst_n``, ``scan_en``, four scan inputs and outputs

At a 0.144 um spacing (three M4 tracks, the pitch of the SRAM read pins) the west edge holds 583
pins, so 422 fit.

Top size
~~~~~~~~

The top holds two rows of four slices, and each slice is the subfield SRAM, the reference SRAM and
the tile, west to east. Both SRAMs are mirrored (MY) so that their pins face east. The south row is
mirrored (MX), so the clock, reset and scan pins of every tile face the channel between the rows.
The feeder sits at the west end and the merge and output registers at the east end. The margins
north and south of the rows carry each row's load bus east and its four result buses to the merge.

Channel widths follow from the wires that run along a channel. At 70% of the M3 (36 nm) and M5
(48 nm) tracks a channel carries 0.7 (27.8 + 20.8) = 34.0 wires per um.

.. list-table::
   :header-rows: 1

   * - channel
     - wires along it
     - tracks need
     - width
   * - A, subfield SRAM to reference SRAM
     - about 10 (address muxes)
     - 0.3 um
     - 4 um
   * - B, reference SRAM to tile
     - about 30 (job and free signals, mux selects)
     - 0.9 um
     - 4 um
   * - C, tile to next slice
     - 183 (the tile's result bus to the margin)
     - 5.4 um
     - 6 um
   * - between the rows
     - about 30 (clock trunk, reset pipe, scan)
     - 0.9 um
     - 10 um

Channels A and B are set by the address muxes and pin access rather than by wires, because the
subfield read data crosses the reference SRAM on M6 and the write data reaches the SRAM pins from
the margins on M5, over the SRAMs. The channel between the rows holds the clock-trunk buffers and
the reset pipe flops. Every channel is at most 12 um.

- Slice width is 16.72 + 4 + 33.25 + 4 + 108 = 165.97 um, and four slices take 663.9 um.
- Three C channels add 18 um. West and east strips of about 9 um hold the port registers, which
  gives a die width of about 700 um.
- The row's bus wires to and from the margins cross the end macros on M5 and M7 rather than the
  strips.
- Placed area is 8 x 84 x 157.97 = 106,200 um2 of hard blocks plus about 2,000 um2 of top cells.
  At 52% this needs about 208,000 um2, or 297 um of height at 700 um width, so the die is
  700 x 300 um.
- The height is 2 x 84 um of rows, 10 um between them and 61 um for each margin. A margin carries at
  most about 1,230 wires west to east (a load bus of about 500, four result buses of 183). At 70% of
  the M4 (48 nm) and M6 (64 nm) tracks that needs 48 um, so 61 um leaves room for the feeder and
  merge cells.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port has a flop beside its pin, so the tile needs little of the cycle at its boundary.
We estimate the top's side of each path from the floorplan, taking 60 ps per 100 um of buffered M4
to M6 wire at the slow corner and 30 ps of skew between a top register and a tile register.

.. list-table::
   :header-rows: 1

   * - tile ports
     - path in the top
     - top need
   * - ``rfm_rdata``, ``sfm_rdata``
     - SRAM clock to output 218 ps, up to 45 um over the reference SRAM
     - 280 ps
   * - ``sfm_rd``, ``sfm_addr``, ``rfm_rd``, ``rfm_addr``
     - 2:1 port mux, up to 45 um, SRAM setup 50 ps
     - 140 ps
   * - ``job_valid``, ``job_id``
     - from the feeder, up to 640 um
     - 460 ps
   * - ``job_free``, ``sf_free``, ``ref_free``
     - to the feeder, up to 640 um, and to the local port muxes
     - 460 ps
   * - ``px_ready``
     - from the merge, up to 640 um
     - 460 ps
   * - ``px_valid``, ``px_data``, ``rec_valid``, ``rec_data``
     - to the margin register, up to 100 um
     - 120 ps
   * - ``rst_n``
     - from the reset pipe flop in the channel between the rows
     - 100 ps

The tile constraints give the top a uniform 600 ps of every port path, in both modes. This covers
the largest need, 460 ps, with 140 ps to spare, and leaves the tile 370 ps after the 30 ps
uncertainty for a clock-to-output or a setup through its own pin wire. A path that needs more than
600 ps in the top must be pipelined there, not in the tile.

Clocking
~~~~~~~~

The ``clk`` trunk runs west to east along the channel between the rows from the ``clk`` pin, and
every tile's clock pin faces it. The SRAM clock pins sit at the outer ends of their pin edges, so
their branches run along channels A and B. The tree keeps every top port register within 30 ps of
the mean clock arrival, since port budgets count from that mean. ``hclk`` serves only the fabric
logic near the AHB-Lite pins on the north edge.


Power and IR drop
-----------------

Tiles route signals on M1 to M6 and carry their straps and power pins on M6. The top routes signals
up to M7 and power on M7, M8 and M9, with M5 straps over each SRAM's M4 supply pins and feed points
on M9 at a 50 um pitch.

The 3% static IR limit per rail (18.9 mV at 0.63 V) is shared because the drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - limit at 0.63 V
     - measured from
   * - ``sfa_tile``
     - 1.0%
     - 6.3 mV
     - the tile's M6 power pins
   * - ``sfa_top``
     - 2.0%
     - 12.6 mV
     - the M9 feed points

Each ``fakeram7_256x256`` is taken at 6 mW and each ``fakeram_256x128`` at 4 mW, 80 mW (127 mA) for
the 16 macros. Cell power comes from the activity of the sustained workload run.


Vt mix
------

SLVT cells may be at most 35% of the cells of each level, which is the inspection processor's
leakage budget. LVT cells are not limited. Synthesis maps to LVT, and timing repair may use SLVT
where a path needs it. The project's own script counts the mix on the final netlist.


First synthesis
---------------

Estimates are from the architecture. Synthesis figures replace them.

.. list-table::
   :header-rows: 1

   * - block
     - cells, estimate
     - cells, first synthesis
     - flops, first synthesis
     - area um2, first synthesis
   * - ``sfa_tile`` (LANES = 9)
     - 25,000
     - to be measured
     - to be measured (about 6,900 expected)
     - to be measured
   * - ``sfa_top`` own logic
     - 12,000
     - to be measured
     - to be measured
     - to be measured
   * - unique, tile plus top
     - 37,000
     - to be measured
     - to be measured
     - to be measured
   * - placed, eight tiles plus top
     - 212,000
     - to be measured
     - to be measured
     - to be measured

The tile's largest storage is known from the architecture: 512 register-file bits, 1,368 lane
accumulator and holding bits (9 x 2 x 76), 1,458 score-store bits (81 x 18) and a 1,024-bit gather
row buffer.
