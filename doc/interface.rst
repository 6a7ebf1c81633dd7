Ratchaburi-SFA interfaces
=========================

Ratchaburi-SFA takes subfields from the beamlet readout and reference windows from the renderer on
its west edge, and gives assembled pixels and offset records to the stitcher on its east edge. The
inspection fabric sets it up over AHB-Lite on the north edge. Inside, eight ``sfa_tile`` instances
exchange jobs and results with the top through SRAM ports, a job handshake and a result handshake.
The arithmetic and the resets are specified in Ratchaburi-SFA specification.


Top ports
---------

Every input of ``sfa_top`` goes straight into a flop and every output comes straight from a flop.
The one exception is that ``sf_ready`` and ``ref_ready`` are also forced low at once by the
asynchronous compute reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous (AHB-Lite)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - both
     - chains 0 to 7 on ``clk`` (chain k threads tile k), chain 8 on ``hclk``
   * - ``sf_valid``, ``sf_ready``
     - in, out
     - 1
     - ``clk``
     - subfield stream handshake
   * - ``sf_data``
     - in
     - 256
     - ``clk``
     - 32 subfield pixels
   * - ``sf_id``
     - in
     - 16
     - ``clk``
     - subfield ID, sampled on the subfield's first beat
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1
     - ``clk``
     - reference stream handshake
   * - ``ref_data``
     - in
     - 256
     - ``clk``
     - 32 reference pixels
   * - ``px_valid``
     - out
     - 1
     - ``clk``
     - pixel beat valid, no ready
   * - ``px_data``
     - out
     - 128
     - ``clk``
     - 16 assembled pixels
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - record valid, with the first beat of a packet
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - offset record
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``
     - in
     - 1 to 3
     - ``hclk``
     - AHB-Lite control
   * - ``haddr``
     - in
     - 8
     - ``hclk``
     - byte address
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - ``hclk``
     - AHB-Lite response
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data

.. list-table::
   :header-rows: 1

   * - ports
     - budget in ``func``
   * - ``sf_*``, ``ref_*`` (inputs and the ready outputs)
     - 450 ps in, 450 ps out
   * - ``px_*``, ``rec_*``
     - 550 ps out, 10 fF load
   * - ``h*``
     - 1.6 ns in and out

Budgets count from the mean clock arrival at the top's registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every other output sees 5 fF.


Streams
-------

Both west streams use valid and ready. A beat transfers at every ``clk`` edge at which both are
high. Ready never depends on valid, and the source may raise and drop valid at will.

- A subfield is 128 beats in raster order. Beat j holds pixels 32j to 32j + 31, pixel k of the beat
  at bits 8k + 7 to 8k.
- A reference window is 162 beats of the packed 72 x 72 window in raster order, so one window row
  spans parts of three or four beats.
- ``sf_id`` is sampled with beat 0 of each subfield.
- The streams carry no end marker. The n-th window belongs to the n-th subfield.

The feeder allocates a tile to each subfield and window pair (section Jobs) and pushes the tile
number into one queue per stream. Each stream writes into the tile at the head of its own queue,
so a window always lands in the tile of its subfield.

- ``ref_ready`` is high while the reference queue has a head tile t with ``ref_free[t]`` high. Beat
  b is written to word b of reference SRAM t, one per cycle.
- ``sf_ready`` is high while the subfield queue has a head tile t with ``sf_free[t]`` high, at most
  every other cycle. Beat j is written as word 2j (bits 127:0) and word 2j + 1 (bits 255:128) of
  subfield SRAM t.
- Both are low while their queue is empty and during the compute reset.


Result packets
--------------

A packet is one record and 256 pixel beats. At the east port ``rec_valid`` is high for one cycle,
in the same cycle as the first ``px_valid`` beat. ``px_valid`` is then high for 256 consecutive
cycles, and beat 4y + b carries output pixels 16b to 16b + 15 of row y, pixel k at bits 8k + 7 to
8k. No gap between packets is promised, so the stitcher frames packets on ``rec_valid``.

.. list-table:: Record at the east port
   :header-rows: 1

   * - bits
     - field
     - set by
   * - 7:0
     - dx16, signed sixteenths of a pixel
     - tile
   * - 15:8
     - dy16, signed sixteenths of a pixel
     - tile
   * - 31:16
     - peak score, signed Q1.15
     - tile
   * - 32
     - edge x
     - tile
   * - 33
     - edge y
     - tile
   * - 34
     - flat
     - tile
   * - 35
     - saturated score
     - tile
   * - 36
     - low score, score < SCORE_MIN (signed)
     - merge
   * - 39:37
     - tile number
     - merge
   * - 47:40
     - record sequence number, records sent since the compute reset, first 0, modulo 256
     - merge
   * - 63:48
     - subfield ID
     - tile

The tile cannot know its own number, so the merge adds the tile number, the low-score flag and the
sequence number. The sequence number lets the stitcher see a packet lost to a reset.

Tile to merge
~~~~~~~~~~~~~

- When its fit is done, the tile raises ``rec_valid`` with ``rec_data`` and holds both until it sees
  a ``px_ready`` pulse. ``rec_valid`` is a request for the east port, made before the first gather
  read.
- The merge grants one requesting tile with a one-cycle ``px_ready`` pulse, in round-robin order
  starting after the last granted tile. After the compute reset the order starts at tile 0. The
  tile holds ``rec_data`` until it has seen the grant, and the merge takes the record before then.
- After the grant the tile drops ``rec_valid`` and runs the gather. Its ``px_valid`` beats follow a
  fixed number of cycles after the grant, 256 consecutive beats without a stall.
- The merge arbitrates again only after the last beat of the granted packet has passed it, so a
  packet is never interleaved with another and a request is granted once.

SRAM ports
~~~~~~~~~~

Each tile owns one subfield SRAM (256 words of 128 bits, word w = pixels 16w to 16w + 15) and one
reference SRAM (256 words of 256 bits, word b = window beat b, 162 used), both single-port and placed
at the top. A port belongs to the feeder while the tile holds its ``sf_free`` or ``ref_free`` high,
and to the tile otherwise. A 2:1 mux at the top, selected by that output, connects either the
tile's read flops or the feeder's write path to the SRAM, with no register between the tile and
the SRAM. Writes to the SRAMs of the far slices (2, 3, 6 and 7) pass one more register stage in the
feeder, so no write bus crosses a whole row in one cycle.

- If the tile's ``sfm_rd`` and ``sfm_addr`` flops hold a read in cycle c, the SRAM captures it at the
  end of c, ``sfm_rdata`` is valid during c + 1, and the tile's input register captures it at the end
  of c + 1. The reference port works the same way.
- The tile raises ``ref_free`` or ``sf_free`` no earlier than the cycle after its last read, so a
  feeder write and a tile read never fall in one cycle.


Jobs
----

.. list-table::
   :header-rows: 1

   * - tile state
     - ``job_free``
     - ``sf_free``
     - ``ref_free``
   * - idle
     - 1
     - 1
     - 1
   * - from ``job_valid`` to the last reference read
     - 0
     - 0
     - 0
   * - from the last reference read to the last gather read
     - 1
     - 0
     - 1
   * - after the last gather read
     - 1
     - 1
     - 1

- The allocator picks, one per cycle while CTRL.enable is set, the next tile in round-robin order
  whose mask bit is set, whose ``job_free`` is high and whose allocated bit is clear. After the
  compute reset the order starts at tile 0. It sets the allocated bit and pushes the tile into both
  stream queues.
- The allocated bit clears when ``job_free`` falls after that job's ``job_valid``. Without it a tile
  would be allocated again while its first window is still loading, because ``job_free`` stays high
  until ``job_valid``.
- The feeder sees each tile's ``job_free``, ``sf_free`` and ``ref_free`` two cycles late, through a
  return stage and its own register, the same two cycles for all three. A tile lowers them together
  when ``job_valid`` reaches it, so the feeder sees ``job_free`` low, and clears the allocated bit,
  no earlier than it sees ``sf_free`` and ``ref_free`` low; a rise seen late only starts the next
  load later.
- When both streams have written the tile's data, the feeder sends a one-cycle ``job_valid`` with
  ``job_id``. It reaches the tile 5 cycles after the later last beat, after the last write it
  covers.
- ``job_valid`` needs ``sf_free`` high, which holds only while the tile is idle, so it never meets a
  running job.
- Window n + 1 loads during the score tail and gather of job n, and subfield n + 1 loads after the
  gather.


Tile ports
----------

Every ``sfa_tile`` port is registered inside the tile at the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the reset copy of the tile's slice. Two cycles after each
       cycle in which it is low, the tile drives ``job_free`` 0, ``sf_free`` 1 and ``ref_free`` 1.
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs, stitched after placement
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, stitched after placement
   * - ``job_valid``
     - in
     - 1
     - one-cycle pulse, both SRAMs hold a complete job, sent only while the tile is idle
   * - ``job_id``
     - in
     - 16
     - subfield ID, valid with ``job_valid``
   * - ``job_free``
     - out
     - 1
     - tile takes a new allocation (reference SRAM released, no job pending)
   * - ``sf_free``
     - out
     - 1
     - 1 gives the subfield SRAM port to the feeder, 0 keeps it for the tile
   * - ``ref_free``
     - out
     - 1
     - 1 gives the reference SRAM port to the feeder, 0 keeps it for the tile
   * - ``sfm_rd``
     - out
     - 1
     - subfield SRAM read enable, only while the tile owns the port
   * - ``sfm_addr``
     - out
     - 8
     - subfield SRAM word address
   * - ``sfm_rdata``
     - in
     - 128
     - subfield SRAM read data, pixel k at bits 8k + 7 to 8k
   * - ``rfm_rd``
     - out
     - 1
     - reference SRAM read enable, only while the tile owns the port
   * - ``rfm_addr``
     - out
     - 8
     - reference SRAM word address, 0 to 161
   * - ``rfm_rdata``
     - in
     - 256
     - reference SRAM read data
   * - ``rec_valid``
     - out
     - 1
     - packet request, record ready, held until the grant is seen
   * - ``rec_data``
     - out
     - 52
     - tile record (below)
   * - ``px_ready``
     - in
     - 1
     - one-cycle grant from the merge
   * - ``px_valid``
     - out
     - 1
     - pixel beat valid, 256 consecutive beats per packet
   * - ``px_data``
     - out
     - 128
     - 16 output pixels in raster order

.. list-table:: Tile record
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - dx16
   * - 15:8
     - dy16
   * - 31:16
     - peak score
   * - 32
     - edge x
   * - 33
     - edge y
   * - 34
     - flat
   * - 35
     - saturated score
   * - 51:36
     - subfield ID

The tile record has 52 bits rather than 64, because a tile port that is always 0 would be a
constant output.


Control registers
-----------------

The AHB-Lite slave runs on ``hclk``. Only 32-bit accesses at word addresses are legal. IDLE and BUSY
transfers get a zero-wait OKAY. Every NONSEQ or SEQ transfer takes one wait state, and an erroneous
one takes one wait state before the two-cycle ERROR response. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000FF01
     - [0] enable, [15:8] tile mask
   * - 0x04
     - SCORE_MIN
     - RW
     - 0x00008000
     - [15:0] signed threshold of the low-score flag
   * - 0x08
     - STATUS
     - RO
     - live
     - [7:0] tile busy, [8] idle, [9] compute domain in reset, [10] configuration update pending
   * - 0x0C
     - DONE_COUNT
     - RO
     - 0 (compute reset)
     - [31:0] records sent at the east port since the compute reset
   * - 0x10
     - LAST_ID
     - RO
     - 0 (compute reset)
     - [15:0] subfield ID of the last record sent
   * - 0x14
     - ERROR
     - RW1C
     - 0
     - An address that is not a register's word address sets [0] alone. Otherwise a size other
       than 32-bit or a write to a read-only register sets [1], and DONE_COUNT or LAST_ID during
       the compute reset sets [2], both together where both apply.

- The reset value of SCORE_MIN is -32768, so no record is flagged low until it is written.
- Tile t is busy while any of its ``job_free``, ``sf_free`` or ``ref_free`` is low, while its
  ``job_valid`` waits to be taken, and from the first beat written to either of its SRAMs. An
  allocation alone does not make a tile busy, because the allocator takes every free enabled tile
  ahead of the data. STATUS[8] is 1 when no tile is busy and the merge is idle.
- STATUS[10] is 1 from a write to CTRL or SCORE_MIN, or a resend after a reset, until the compute
  side acknowledges it. Outside the resets, the compute copy changes at most 4 ``hclk`` plus 4
  ``clk`` cycles after the start of the write's last data-phase cycle, and STATUS[10] clears at most
  7 ``hclk`` plus 4 ``clk`` cycles after it. STATUS[10] reads 1 while STATUS[9] is set, from the
  second ``hclk`` cycle of the compute reset on.
- STATUS[9] is the compute reset as the fabric sees it through its synchronizer. While it is set,
  accesses to DONE_COUNT and LAST_ID get an error.
- The fabric's status snapshot clears while STATUS[9] is set, so after a compute reset DONE_COUNT and
  LAST_ID read 0, as the compute side holds, until the first snapshot after the reset arrives.
- The first snapshot after a compute reset is taken in the first ``clk`` cycle after the reset,
  before the feeder has registered the tiles' free flags, so it may show every tile busy
  (STATUS[7:0] all 1 and STATUS[8] 0). The next snapshot, a few ``hclk`` cycles later, shows the
  tiles as they are.
- The snapshot also clears during ``hresetn``. After a fabric reset, DONE_COUNT and LAST_ID read 0
  without an error until the first snapshot after the reset arrives, although the compute side's
  counts continue; STATUS[7:0] and STATUS[8] read 0 until then as well.
- DONE_COUNT, LAST_ID and STATUS[8:0] read a snapshot over the status crossing. Apart from the
  reset cases above, a read returns the compute side's state of at most 8 ``hclk`` plus 6 ``clk``
  cycles before its last data-phase cycle.
- An erroneous access gets the two-cycle AHB-Lite ERROR response (``hreadyout`` low with ``hresp``
  high, then both high) and sets its ERROR bits. The access has no other effect.

Configuration crosses to ``clk`` by a request and acknowledge handshake with held data, and status
crosses back the same way or through synchronized single bits. The compute side mirrors CTRL and
SCORE_MIN and uses its copy. When either domain leaves a reset, the fabric sends CTRL and SCORE_MIN
again, so after a reset of either side alone the two sides agree.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - feeder and tile on one SRAM port
     - Cannot meet. The port follows ``sf_free`` or ``ref_free``, and the tile hands it back only in
       the cycle after its last read.
   * - allocator and a tile whose window is still loading
     - The allocated bit keeps the tile out of allocation until its ``job_free`` falls at
       ``job_valid``, so a second window never overwrites the first.
   * - two tiles request the merge in one cycle
     - The merge grants the first in round-robin order after the last granted tile. The other keeps
       its request and record and is granted after the first packet's last beat. Its latency then
       grows, which can happen only when subfields arrive faster than one per 4,762 cycles.
   * - AHB access during a compute reset
     - While STATUS[9] is set, DONE_COUNT and LAST_ID get ERROR and set ERROR[2]. CTRL, SCORE_MIN,
       STATUS and ERROR work as usual, and a CTRL or SCORE_MIN write completes without the
       crossing hold. Its value reaches the compute side with the resend at the end of the reset.
   * - ``hresetn`` during an AHB-Lite transfer
     - The transfer is abandoned, whether the reset starts in its address phase, in a wait state
       (a held write or the first cycle of an ERROR response among them) or in its last data-phase
       cycle. A write has no effect on either side, even in its last cycle, because the reset
       clears CTRL, SCORE_MIN and ERROR at the edge where the write would land, and the resend
       gives the compute side the reset values. A transfer whose address phase is in the first
       cycle after the reset is taken as usual. A CTRL or SCORE_MIN write there is held until the
       resend is acknowledged.
   * - write to CTRL or SCORE_MIN while a previous update is crossing
     - The write is held with ``hreadyout`` low until the crossing acknowledges. Its ``hreadyout``
       rises one ``hclk`` cycle after STATUS[10] clears, at most 8 ``hclk`` plus 4 ``clk`` cycles
       after the start of the previous write's last data-phase cycle, and it then completes and
       starts its own crossing. At most one update is in flight, and updates apply in write order.
   * - tile mask changed mid-stream
     - Only later allocations follow the new mask. Tiles already queued still receive their subfield
       and window, and a masked tile finishes its job and sends its packet.
   * - all tiles masked, or enable cleared
     - Nothing is allocated. Both streams stall once their queues are empty, and running jobs
       finish and send their packets. STATUS[8] rises when the last one is done. Allocation resumes
       in round-robin order when a tile is enabled again.
   * - enable cleared mid-job
     - The job finishes and its packet is sent. No new tile is allocated.
   * - CTRL update and allocation in one ``clk`` cycle
     - The allocator uses the copy in force before that cycle.
   * - SCORE_MIN update and a record at the merge
     - The low-score flag uses the compute copy of SCORE_MIN as it stands during the tile's
       ``px_ready`` pulse. For a pulse while an update is crossing, the order is free.
   * - ERROR bit set and cleared by a write in one cycle
     - The set wins.
   * - compute reset during a packet
     - ``px_valid`` stops within three cycles (Ratchaburi-SFA specification, section Resets), so the
       packet is short. The next record has sequence number 0.
   * - compute reset alone, then data
     - The compute copy of CTRL.enable is 0 until the resend arrives, so no tile is allocated on
       stale settings and ``sf_ready`` and ``ref_ready`` stay low until then.

No port accepts a transfer while the logic behind it is in reset. The streams are held off by
``sf_ready`` and ``ref_ready``. The fabric master issues no transfer during ``hresetn``. From
the first ``hclk`` edge at which ``hresetn`` is low until the first transfer after it, ``hreadyout``
is 1 and ``hresp`` is OKAY.

As an integration rule, the readout and the renderer share ``rst_n`` with Ratchaburi-SFA and
restart on a subfield boundary after it, so the first beats after the reset are beat 0 of a subfield
and beat 0 of its window.
