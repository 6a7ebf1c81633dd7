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
5% OCV, 30 ps setup uncertainty and 8 ps hold uncertainty in every mode. Section Resets gives each
reset's minimum length in cycles of both clocks, since the periods differ between the modes.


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
   * - measured (testbench workload run)
     - 37,558
     - 213,004

The workload run of the testbench measures the period of every tile and prints the figure as
``FIGURE subfields_per_second``. It fails when the longest tile period exceeds the limit. All eight
tiles measure the same period.


Latency
-------

Subfield latency is counted in ``clk`` cycles from the transfer edge of the later of the two last
input beats of a subfield (subfield beat 127 and window beat 161) to the edge that samples its
``rec_valid`` at the east port. Every phase above has a fixed length and the score engines take
constant time, so the latency does not depend on the data. It is constant while subfields arrive no
faster than one per 4,762 cycles, counted between the later last input beats of consecutive
subfields, because packets then leave at least 4,762 cycles apart and the merge never makes a tile
wait. The rated run of the testbench measures 37,055 cycles for every subfield, and
``make check-latency`` measures the same over seven tiles.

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
     - margin register of the tile in its row's margin, loaded only while the tile holds the grant
   * - E7
     - relay register of the tile, about halfway to the east edge
   * - E8
     - merge register, the OR of the eight relay registers
   * - E9
     - east output register (``px_data``)

Every tile has the same top stages, so the figure does not depend on the tile. When the gather
issues a read in cycle c, the tile's address flop holds it in cycle c + 1, the SRAM captures it at
the end of that cycle (E0), and the data is in the tile input register in cycle c + 3.

We measure the gather path as E9 - E0 in cycles, where E0 belongs to the read of the last word that
the beat uses. Beat b of a row uses words b - 1 to b + 1 of each source row, clamped to 0..3, and
words count whether or not their weight is zero. The last of these is word min(b + 1, 3) of row
clamp(iy + 1).

- Beats 0, 1 and 2 of a row take 9 cycles.
- Beat 3 takes 10 cycles, because it uses the same last word as beat 2 and leaves one cycle later.
- The limit is 10 cycles (requirements, item 4). Beat 3 meets it with no cycle to spare, so this
  path cannot take another register stage.

``make check-latency`` measures 9, 9, 9 and 10 cycles for beats 0 to 3 at dx16 = dy16 of -64, -8, 0, 8
and 64 and at (dx16, dy16) of (-64, 64) and (64, -64).

The merge's arbiter sets a registered one-hot select. A grant flop beside each margin register
follows that select one cycle later and also makes the ``px_ready`` pulse, so the arbiter's result
crosses the die in a cycle of its own. Every margin register outside the grant holds zero, and its
relay follows it one cycle later, so the merge register is a plain OR of the relays and needs no
select. The record takes the same margin and relay registers as the pixel beats, so ``rec_valid``
still leaves with the first ``px_valid`` beat. The margin to relay hop is a plain wire and the relay
to merge hop holds the OR, so neither crosses the whole die in one cycle.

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
  ``clk`` edges. ``rst_n_core`` feeds one flop per row and one toward the east edge, and then a
  copy per slice and one for the merge, so every copy is two flops behind ``rst_n_core``.
- Each slice copy is the synchronous reset of that slice's tile (its ``rst_n`` pin), its margin and
  relay control and its SRAM port registers. No reset net crosses the die in one cycle except the
  one noted below.
- The data registers of the merge (margin, relay and merge registers) take no reset. Their valid
  flops do, and the margin registers hold zero outside the grant.
- ``px_valid`` and ``rec_valid`` are cleared only by ``rst_n_core``. They may stay high until the
  third rising ``clk`` edge after ``rst_n`` falls, and are low from that edge on. A packet cut
  short this way is seen by the stitcher through the record sequence number. This net still runs
  from the reset logic to the east edge in one cycle, which is open (Ratchaburi-SFA design review,
  item C3).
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
       reset values. Jobs, DONE_COUNT and LAST_ID continue on the compute side, but the fabric's
       snapshot of them reads 0 until the first snapshot after the reset arrives (Ratchaburi-SFA
       interfaces, section Control registers).

With both resets together, each side does as above and the resend after the later release leaves
the two sides in agreement.

The streams carry no end marker, so after ``rst_n`` the pairing of windows with subfields rests on
the integration rule for the readout and renderer in Ratchaburi-SFA interfaces, section Where
requests meet.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 4 ``hclk`` plus 4 ``clk`` periods with ``clk`` running, the sum
of the steps below. That is 20 ns at the ``func`` clocks, where we specify 24 ns (six ``hclk``
periods), and 80 ns in ``shift``.

- ``rst_n_fast`` falls at once, ``rst_n_core`` two ``clk`` edges later and the slice copies at the
  fourth edge. The top's own flops clear by the fifth edge. The tile registers its ``rst_n`` pin
  like every other port, so the tile flops clear at the sixth edge, and the last compute flop is
  cleared within 6 ``clk`` cycles (6 ns in ``func``) after ``rst_n`` falls.
- The fabric sees ``rst_n_core`` through a two-flop synchronizer on ``hclk``. It is certain to do so
  when ``rst_n_core`` stays low for three ``hclk`` cycles, which start at most 2 ``clk`` cycles
  after ``rst_n`` falls.
- A request and acknowledge round that was in flight then settles within one ``hclk`` cycle and two
  ``clk`` cycles.

``hresetn`` must stay low for at least 3 ``hclk`` plus 4 ``clk`` periods, rounded up to whole
``hclk`` cycles, with ``hclk`` running. That is four ``hclk`` cycles (16 ns) at the ``func`` clocks
and seven (70 ns) in ``shift``. The first edge clears the fabric flops. The compute side sees
``hresetn`` through its own synchronizer within three ``clk`` cycles and clears its side of both
crossings at the next ``clk`` edge, and the fabric's synchronizers see those cleared flops within
three ``hclk`` cycles more, before the fabric leaves reset.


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

The tile is sized from its own netlist, since the first synthesis came out well above the
architecture's estimate (section First synthesis).

- The scan netlist, with the synthesis buffers removed as the floorplan does before placement,
  holds 9,403 um2 of cells (``make floorplan-sfa_tile``).
- Repair, hold buffers and the clock tree add about 17%, and the core is sized for 52% after them,
  which gives 9,403 x 1.17 / 0.52 = 21,157 um2.
- The tile takes the height of its two SRAMs stacked, 168 um, so that a slice of two SRAMs and a
  tile lines up. Its rows span 166.86 um, so the core is 21,157 / 166.86 = 126.8 um wide.
- With a 0.54 um margin the die is 127.872 x 168.000 um and the core 126.792 x 166.860 um.

At the SRAM height of 84 um the synthesized tile came out 269 um wide and the top 4.3:1
(Ratchaburi-SFA design review, item C1).

The placed tile is at 46.5% (``make place-sfa_tile``). The rest of the 17% allowance is left for
the clock tree and hold repair. The clock tree stage adds 9,073 hold buffers, 6.4% of the cell
area (section Clocking).

The tile is laid out west to east as the data flows, in columns that span its full height.

.. list-table::
   :header-rows: 1

   * - column
     - width
     - contents
   * - west strip
     - 9.7 um
     - input registers, loader, pixel sums and job control
   * - register-file storage
     - 2.9 um
     - the 512 storage bits
   * - read ports
     - 12.1 um
     - each lane's address register, 16:1 read mux and operand register, at the lane's height
   * - lanes
     - 27.5 um
     - nine lane strips of about 18.5 um, lane 0 northmost
   * - east strip
     - 74.5 um
     - sum drain, score unit, score store with peak and fit, gather and output registers

Each column is as wide as its cells need at the same growth and utilization. The register-file
band (storage and read ports) is held at 15.0 um, so that its 512 vertical trunks on M3 and M5
take 70% of the 728 tracks it offers, and only the 8 selected bits of each lane leave the band.
The storage, the nine read ports and the nine lanes are fences. The west and east units are
placed freely in their strips. The gather's subfield data crosses the tile on M4 and M6 without a
pipeline register.

Requirement 7 holds each read-mux output within 20 um of its lane's operand register. On the
placed tile the worst distance is 10.6 um (lane 5), and every lane is between 6.8 and 10.6 um
(``make check-rf-distance``).

Tile pins
~~~~~~~~~

The reference SRAM lies beside the lower half of the tile's west edge (0 to 84 um) and the
subfield SRAM beside the upper half (84 to 168 um), so each SRAM's pins face the tile pins they
connect to.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - 422
     - ``rfm_rdata`` on M4 from 0.06 to 36.78 um, 0.144 um apart at the heights of the reference
       SRAM's read pins, so the wires cross the channel straight. Job and free signals on M4 at 44
       to 74 um. ``rfm_rd`` and ``rfm_addr`` on M4 at 78 to 83 um. ``sfm_rdata`` on M6 from
       84.06 um upward, 0.144 um apart. ``sfm_rd`` and ``sfm_addr`` on M4 at 150 to 167.7 um.
   * - east
     - 183
     - result packet on M4 over the full height, north to south in the order of the result bus
       beside the tile
   * - south
     - 11
     - on M5, each scan chain's input and output under its own quarter of the edge, and ``clk``,
       ``rst_n`` and ``scan_en`` within 2 um of the middle

At a 0.144 um spacing the west edge holds 1,166 pins, so 422 fit. Signal pins on M5 and M6 keep
off the tracks of the power straps. The tile's M6 tracks start at 0.012 um, like its M4 tracks
and the top's M6 tracks, rather than at the platform's 0.016 um. Otherwise no position would put
the pins of both layers on the top's tracks in both orientations of the tile.

Top size
~~~~~~~~

The top holds two rows of four slices. Each slice is a column of the two SRAMs stacked, with the
reference SRAM beside the tile's ``rfm`` pins and the subfield SRAM beside the ``sfm`` pins, then a
channel and the tile. Both SRAMs have their pin edges at the same x and face the tile. They are
placed MY in the north row and R180 in the south row. The tiles are placed R0 in the north row and
MX in the south row, so the clock, reset and scan pins of every tile face the channel between the
rows. The feeder sits at the west end and the
merge and output registers at the east end. The margins north and south of the rows carry each
row's load bus east and its four result buses to the merge.

- The SRAM column is as wide as the reference SRAM, 33.25 um. The subfield SRAM is 16.72 um wide.
- A slice is 33.25 um + channel + 127.87 um, about 161.1 um of hard blocks, and a row of four
  slices with three channels between them takes about 690 um at 6 um channels.
- A slice holds 21,482 um2 of tile and 4,197 um2 of SRAM, so the eight slices take 205,400 um2.
  The scan netlist holds 2,979 um2 of top cells, and placement more than triples them: margin
  taps, repair buffers and the stages moved to the margins took a core sized with the tile's
  growth of 1.17 to 53.1% (run record "Top routing, second attempt", run 5). The top's core is
  therefore sized with a growth of 3.5, about 415,000 um2 at 52%. At the roughly 2:1 of the
  requirements (item 6) that is 911 x 455 um, and the row of slices leaves strips at the west and
  east ends for the feeder, the merge and the port registers.
- Every channel between hard blocks is at most 12 um. Its width follows from the wires that run
  along it, at 70% of the M3 (36 nm) and M5 (48 nm) tracks, 34 wires per um. Wires that only
  cross a channel, such as the read data between an SRAM and its tile, need no width. Write data
  reaches the SRAM pins from the margins on M5 and M6, over the SRAMs.
- The buses in each margin carry 1,172 wires and need 46 um, so the margins of 54.7 um hold
  them.

The subfield SRAM is narrower than the reference SRAM, so in front of each subfield SRAM a bay of
22.5 um opens onto the margin. It holds margin registers. The bay is not a channel between two
hard blocks, since its far side is open, but if it were counted as one it would exceed the 12 um
limit (Ratchaburi-SFA design review, item C5).

The figures below are from the placed top of run 6 (run record "Top routing, third attempt",
on the tile's clock-tree views).

.. list-table:: Top, measured at placement
   :header-rows: 1

   * - figure
     - value
   * - die width x height
     - 912.492 x 456.570 um
   * - aspect ratio
     - 2.0:1
   * - utilization, hard blocks counted as placed area
     - 52.0% at floorplan, 51.4% placed
   * - strip, west and east
     - 112.5 um each
   * - channel, SRAM column to tile
     - 6.0 um
   * - channel, tile to next slice
     - 6.0 um
   * - channel between the rows
     - 10.0 um
   * - bus margin, north and south
     - 54.7 um
   * - bay in front of each subfield SRAM
     - 22.5 um, open onto the margin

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
     - SRAM clock to output 218 ps, across the channel beside the tile
     - 280 ps
   * - ``sfm_rd``, ``sfm_addr``, ``rfm_rd``, ``rfm_addr``
     - 2:1 port mux, across the channel, SRAM setup 50 ps
     - 140 ps
   * - ``job_valid``, ``job_id``
     - from the feeder, up to about 700 um
     - 490 ps
   * - ``job_free``, ``sf_free``, ``ref_free``
     - to the feeder, up to about 700 um, and to the local port muxes
     - 490 ps
   * - ``px_ready``
     - from the merge, up to about 700 um
     - 490 ps
   * - ``px_valid``, ``px_data``, ``rec_valid``, ``rec_data``
     - to the margin register, up to about 170 um
     - 160 ps
   * - ``rst_n``
     - from the reset copy of the tile's slice
     - 100 ps

The tile constraints give the top a uniform 600 ps of every port path, in both modes. This covers
the largest need, 490 ps, with 110 ps to spare, and leaves the tile 370 ps after the 30 ps
uncertainty for a clock-to-output or a setup through its own pin wire. A path that needs more than
600 ps in the top must be pipelined there, not in the tile.

The top placement showed that the job, reset and write paths to the far slices need more than the
cycle (section Top placement). They now have a register stage per slice or half row, so the needs
above are to be measured again on the next placement.

Top placement
~~~~~~~~~~~~~

The first top placement (``make place-sfa_top``) ran before the top pipelining. Every failing path
crossed the die in one cycle.

.. list-table::
   :header-rows: 1

   * - setup at SS
     - WNS
   * - after placement, before repair
     - -1,308 ps
   * - after a bounded setup repair
     - -735 ps (TNS -563.8 ns, 2,166 endpoints)
   * - on global-route parasitics
     - -889 ps

.. list-table::
   :header-rows: 1

   * - worst path group after repair
     - slack
     - answer in the RTL
   * - margin register to merge register
     - -735 ps
     - relay register per tile
   * - core reset to margin load
     - -690 ps
     - reset copy per slice, no reset on data registers
   * - reference write data to the far SRAMs
     - -640 ps
     - second write stage for slices 2, 3, 6 and 7
   * - ``job_valid`` and ``job_id`` to the far tiles
     - -510 to -610 ps
     - ``job_valid`` flop per slice, ``job_id`` flop per half row

These stages cost about 2,300 flops. Synthesis had at first merged the equal register copies (the
12 reset flops into 4, and the two half-row ``job_id`` stages of a row into one), so the top is now
synthesized with ``opt -keepdc``, which keeps them (16,789 cells).

.. list-table::
   :header-rows: 1

   * - placement of the pipelined top
     - setup WNS at SS
     - TNS
   * - without fences
     - -504.6 ps
     - -44.2 ns
   * - merge and feeder cores fenced, tile views from the placed tile
     - -1,228 ps
     - -98.5 ns
   * - the same, tile views from the tile's clock-tree database
     - -86.5 ps
     - -119.7 ps

Without fences, each merge bit's OR tree settled between its eight relays, and the feeder's free
flags near the tiles. The fences keep those cores in the east and west strips. Views written from
the placed tile have no real clock tree path, and with them the repair worked on the wrong paths.
With views from the tile's clock-tree database, 50 endpoints miss, the worst the asynchronous reset
to ``sf_ready`` (-86.5 ps, a port budget of 450 ps), then a tile's record valid to its margin
clock gate (-11.4 ps).

A trial global route of the first placement overflowed by 284,435 on M2, M4 and M6. The tiles use
M1 to M6 and the top's M7 is vertical, so no horizontal layer is free over a tile, and every wire
between the rows' ends must run in the margins or the channel between the rows (Ratchaburi-SFA
design review, item C4). The global route of the top with its hand-built clock tree overflows by
662,478, every congested gcell inside a tile: the SRAMs' write data nets and the merge's relay
chains are buffered along the rows at the height of their pins, with a repeater in the channel on
each side of a tile, instead of reaching the margins.

Placement therefore routes those wires by their buffers (run record "Top routing, second
attempt"):

- the feeder's east-half stages (write data, address, write strobes and job of tiles 2 and 3, 6
  and 7) are spread over a 120 x 20 um box in their row's outer margin, midway between the
  feeder's fence and the pins of the row's last slice, each register with its output inverter;
  global placement had left them beside the feeder, where they were no stage at all;
- the merge's relays of tiles 0 to 2 and 4 to 6 leave the merge's fence and are spread over a
  40 x 20 um box each in their row's outer margin, midway between the tile's margin stage and
  the fence; fenced in the east strip, the relay of tile 0 was 515 um from its margin stage;
- every buffer of global placement's repair is taken out, since it stood on a straight line
  across a tile, and the placement is legalized;
- every pin at a row's height, in a row or in a strip beside the rows, on a net of at most 16 pins
  that crosses a tile, gets a buffer in its row's outer margin straight above or below it (margin
  taps, 6,427 buffers on 3,315 nets in run 6);
- the repair then buffers the wires along the margins, and keeps the taps (setup repair runs
  with ``-skip_buffer_removal``); the clock-tree and route stages tap again whatever their
  repair has buffered across a tile, once the new buffers are legal.

The clock distribution's wires keep to the same corridors (section Clocking). The top's global
route then has no overflow after 30 extra iterations. Setup after placement is -169.3 ps at SS
(TNS -1,467 ps) with the relays midway (run 6), against -228.0 ps (TNS -6,817 ps) without. The route stage goes on to detailed routing at the top with at most 2,000 overflow left,
bounds detailed routing to 20 iterations, and repairs only slew and capacitance on the global
routes at the top. In run 6 the top's detailed route left 9 violations, eight of them M4 spacing
where each column's two SRAMs meet, with setup -492.5 ps at SS and hold -137.4 ps at FF after
extraction (run record "Top routing, third attempt").

Clocking
~~~~~~~~

The ``clk`` trunk runs west to east along the channel between the rows from the ``clk`` pin, and
every tile's clock pin faces it. The SRAM clock branches run along the channel between each SRAM
column and its tile. The tree is to keep every top port register within 30 ps of the mean clock
arrival, since port budgets count from that mean, and the layout does not yet meet this target
(Ratchaburi-SFA README, section Status). ``hclk`` serves only the fabric logic near the
AHB-Lite pins on the north edge.

The tile's clock tree (``make cts-sfa_tile``) closes at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS
     - +2.3 ps
   * - hold WNS, FF
     - +7.0 ps
   * - insertion delay, SS and FF
     - 344 ps and 209 ps
   * - clock spread, SS
     - 97 ps
   * - hold buffers
     - 9,073 (+6.4% cell area)

The tile's global route has no overflow, with the routing capacity of M2 reduced by 0.35, of M3 by
0.30 and of M4 to M6 by 0.15. On its parasitics the tile misses setup by 90.1 ps at SS and hold by
13.1 ps at FF, with an insertion delay of 359 ps and a spread of 124 ps at SS, and after repair
there by 8.0 ps and 16.4 ps. Detailed routing ends with no violation after 30 iterations, and on
the routed parasitics the tile misses setup by 43.5 ps at SS and hold by 17.5 ps at FF. Repair at
global routing keeps every new cell in the fence it stands in, and leaves the cells of the storage
band, 68% full after hold repair, at their size. Hold is meant to be repaired on routed parasitics
by the ECO stage; its first run re-routed most of the block and was stopped, and the tile's GDS
comes from the routed database (run record "Tile routing, second attempt").

The top's tree reads the tile's insertion from the tile's timing view. A view written before the
tile's tree holds no real insertion (its clock tree path ran from 0 to 2,893 ps), and the top tree
built on it spread its registers over 7.6 ns, so the top's tree takes views written from the tile
with its tree at least. Each view session also writes the tile's mean register arrival behind its
clock pin (343.7 ps at SS from the clock-tree database). The top's builder would put the tile pins
and the clock gates on one tree and pad the gates to the tiles' insertion, so the tile pins get a
tree of their own: a trunk from the clock port along the channel between the rows and a binary
tree to the four columns of pins, padded until the tiles' registers meet the top's mean arrival
at SS. The top's own clock pins are taken in groups: each clock gate with its registers, the
other registers in a grid of 8 by 4 regions, and each SRAM. The builder builds only the trees inside
the groups; a hand-built binary tree from the clock port reaches the 80 group roots, and delay
buffers, placed as high in that tree as the groups below share, bring the groups' mean arrivals
together at SS, with the SRAMs 80 ps ahead so that the tiles' outputs to them hold. The
distribution's wires run along the shortest path whose horizontal runs cross no tile, up or down
to the channel between the rows or to a margin, with a repeater at each corner.


RTL freeze
----------

The RTL was frozen at commit eac4ca2. Every later change to ``rtl/`` names its reason (a report, a
review finding or a failing test) in its commit message.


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

The first synthesis of the tile (``make synth-sfa_tile``, hierarchy kept) has 72,301 cells and
9,206 um2. That is about 2.9 times the 25,000 cells that the requirements estimate (item 3) and 2.3
times the 4,000 um2 of the architecture's estimate. It holds 9,031 flops against about 6,900
expected, and they take 2,633 um2 (28.6%). The largest units are the score unit (18,898 cells), the
gather (18,197 cells, 12,930 of them in the blend) and the peak and fit (7,614 cells, 4,091 of them
in the score store).

The top's own logic came out at 11,923 cells (``make synth-sfa_top``), against the estimate of
12,000. That synthesis precedes the top pipelining, which adds about 2,300 flops.

The locked planned size of the tile is 50,000 cells. The size check of sign-off allows 1.5 times
that, 75,000 synthesized cells, so the tile stands 3.6% below the bar.

.. list-table::
   :header-rows: 1

   * - block
     - cells, estimate
     - cells, first synthesis
     - flops, first synthesis
     - area um2, first synthesis
   * - ``sfa_tile`` (LANES = 9)
     - 25,000
     - 72,301
     - 9,031
     - 9,206
   * - ``sfa_top`` own logic
     - 12,000
     - 11,923
     - not reported
     - not reported
   * - unique, tile plus top
     - 37,000
     - 84,224
     - not reported
     - not reported
   * - eight tiles plus top
     - 212,000
     - 590,331
     - not reported
     - not reported

The units of the tile, at synthesis and on the placed tile (``make place-sfa_tile``), are below.
Placement removes the buffers of synthesis, adds its own repair and adds the well taps. The
architecture gave no estimate per unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, synthesis
     - area um2, synthesis
     - cells, placed
     - area um2, placed
   * - lanes (nine)
     - 14,733
     - 1,943
     - 14,201
     - 2,051
   * - register file
     - 6,222
     - 823
     - 6,161
     - 868
   * - loader
     - 3,998
     - 545
     - 3,548
     - 579
   * - score unit
     - 18,898
     - 2,348
     - 17,563
     - 2,359
   * - peak and fit
     - 7,614
     - 1,062
     - 7,258
     - 1,144
   * - gather
     - 18,197
     - 2,126
     - 19,692
     - 2,336
   * - sum drain
     - 967
     - 123
     - 978
     - 131
   * - pixel sums
     - 753
     - 96
     - 732
     - 102
   * - control
     - 37
     - 5
     - 32
     - 5
   * - boundary registers and glue
     - 882
     - 136
     - 1,183
     - 187
   * - well taps
     -
     -
     - 2,786
     - 81
   * - tile
     - 72,301
     - 9,206
     - 74,134
     - 9,842

The tile's largest storage is known from the architecture: 512 register-file bits, 1,368 lane
accumulator and holding bits (9 x 2 x 76), 1,458 score-store bits (81 x 18) and a 1,024-bit gather
row buffer.
