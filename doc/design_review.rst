Ratchaburi-SFA design review
============================

The architecture went through two design reviews before the RTL. Each finding is a case worked
through the design that fails, with its fix as now specified in Ratchaburi-SFA specification and
Ratchaburi-SFA interfaces. The first review covered ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). The second covered the interfaces fixed after it (R). Changes to the
architecture made after the first synthesis and placement were reviewed the same way (C). The design as
landed with the top's first routed database (run 6) and the earlier routed tile was reviewed for
closure (D); those findings are open unless their row names a fix.

Covering runs are the testbench runs (workload, rated, reset_compute, reset_both, reset_crossing,
ahb, streams, mask) and the project's own checks:

- ``make check-reset-x``, a four-state Icarus run of ``sfa_top`` from unknown flops through both
  resets, in which no control output is unknown after reset
- ``make check-latency``, the gather path of every beat and the subfield latency at the rated
  arrival rate on seven tiles
- ``make lanes``, the tile alone at LANES = 7, 9, 11 and 12 against the model
- ``make check-floorplan-sfa_tile``, utilization, fences, pin sides and layers, and scan chains of
  the placed tile
- ``make check-rf-distance``, the requirement 7 distance report

The top has been placed once (``make place-sfa_top``), before the top pipelining of item C3. A run
on the top as now pipelined, or on a routed top, does not exist yet and is marked pending.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Register-file halves were chosen by row parity. The last row of group g (63 + g) and the
       first row of group g + 1 (g + 1) have the same parity, so at each group change the lanes read
       stale chunks, or the preload overwrote chunks still in use at x = 63.
     - high
     - Half h = (r + g) mod 2, which is y mod 2 at LANES = 9.
     - workload (textured images, every record and pixel bit-exact against the model across all
       eight group changes of every job), ``make lanes``
   * - O2, L4
     - Ties went to the lowest offset index. A blank window (root 0 everywhere) put the peak at
       (-4, -4), and a window of vertical lines put it at dy = -4, so the gather shifted the image
       by 4 px and dropped rows.
     - high
     - Ties go to the smallest \|dx\| + \|dy\|, then to the lowest index. A flat peak reports (0, 0)
       with the flat flag.
     - rated (all-zero reference with one bright subfield pixel at (3, 0), vertical lines, blank
       and all-255 windows)
   * - O3, B4
     - The 9-stage gather budget left out the row buffer and the registers crossing the tile, so the
       path took 11 cycles or more. An older word can also wait a further row of reads in the row
       buffer.
     - high
     - The path is measured from the read of the last word a beat uses. The tile crossing has no
       register, and the top adds only the relay of item C3. With the row buffer counted, beats 0
       to 2 take 9 cycles and beat 3 takes 10. The measurement and the wait are specified.
     - ``make check-latency`` (9, 9, 9 and 10 cycles for beats 0 to 3 at dx16 = dy16 of -64, -8, 0,
       8 and 64, and at (-64, 64) and (64, -64), against the limit of 10)
   * - O4
     - The next window was shown loading during the last group's scoring, but a single queue let it
       start only after the gather. The period, 37,640 cycles, also missed the 37,600 target.
     - medium
     - Allocation follows ``job_free`` (reference SRAM released), with one queue per stream. Two
       score engines cut the tail to about 130 cycles, for a period of about 37,530.
     - workload (the tile period of Ratchaburi-SFA specification, section Tile pipeline and
       schedule), rated and ``make check-latency`` (latency 37,055 cycles for every subfield)
   * - O5
     - One hardened tile placed eight times cannot know its number, so the tile field of the record
       was the same for all tiles. The listed fields also filled only 56 of 64 bits.
     - medium
     - The merge adds the tile number, the low-score flag and an 8-bit sequence number. The tile's
       record port has 52 bits, none of them constant.
     - workload (every record bit, tile number and sequence number against the model)
   * - L1
     - A synchronous reset behind a closed clock gate gives the gated valid and counter flops no
       edge, so stale valid bits leave as extra ``px_valid`` beats and four-state simulation shows X
       after the reset.
     - high
     - Every clock-gate enable is forced on during its domain's reset. ``rst_n`` asserts at once
       through a ``DFFASRHQNx1`` synchronizer kept out of scan.
     - ``make check-reset-x``, reset_compute and reset_both (resets at a random phase in
       mid-traffic)
   * - L2
     - A synchronizer on ``hresetn`` held the slave in reset two cycles after the master, so the
       first write after the reset was lost with an OKAY response.
     - high
     - ``hresetn`` is the synchronous reset of the fabric flops directly, and ``hreadyout`` is 1 in
       reset.
     - ahb, streams and reset_both (write and read in the first cycle after ``hresetn`` rises)
   * - L3
     - A compute reset alone left the compute copy of CTRL at its default while the fabric still
       showed the old value. A reset in mid-subfield misframed every later subfield, because the
       streams carry no end marker.
     - high
     - The compute side mirrors the fabric registers, and CTRL and SCORE_MIN are sent again after
       either reset. The fabric shows the compute reset and answers compute-side registers with an
       error during it. The sources share ``rst_n`` and restart on a subfield boundary, and the
       record goes out with the first beat of its packet.
     - reset_compute and streams (each reset alone in mid-traffic), reset_both (both together),
       reset_crossing (either reset in each cycle of a configuration crossing), all at minimum
       length, with an access in the first cycle after each reset
   * - L5
     - At LANES = 11 group 4 spans dy rows 0, +1 and +2, which a two-half register file cannot hold.
     - medium
     - No group reaches into a third dy row, and the remainder moves to the next group.
     - ``make lanes`` (LANES = 7, 9, 11 and 12 against the model, outside the sign-off bench)
   * - B1
     - About 6,900 scan flops at 0.36 um2 take most of the 3,250 um2 that 0.13 um2 per cell allowed,
       so a 90 x 80 um tile would sit at 60 to 69% after repair.
     - high
     - The tile is sized from its synthesized area, 127.9 x 168.0 um after item C1, and the top at
       0.16 um2 per cell.
     - first synthesis (72,301 cells, 9,206 um2), ``make check-floorplan-sfa_tile`` (placed at
       46.5% against 52%)
   * - B2
     - Four slices of hard blocks took 560 um before any channel, and channels carrying 266 and 195
       vertical wires need 4 to 6 um each, so the row did not fit a 600 um die.
     - high
     - The die is derived from the slices, now the SRAM column and the tile (item C1). Write data
       and subfield wires cross the SRAMs on M5 and M6 to keep the channels narrow.
     - top placement (channels 6.0, 6.0 and 10.0 um, margins 50.6 um), but its trial global route
       overflowed (item C4), pending: floorplan check of the placed top
   * - B3
     - Read muxes east of the register-file band needed all 512 bits across the band edge within
       each 9 um lane strip, against about 430 M2 and M4 tracks.
     - high
     - Each lane's mux sits inside the band at the lane's height, on vertical M3 and M5 trunks, so
       only 8 bits per lane leave the band.
     - ``make check-rf-distance`` (worst 10.6 um, lane 5), ``make check-floorplan-sfa_tile``
       (fences of the band and the lanes)
   * - B5
     - The 550 ps east output budget was computed against a west-rooted clock with 300 ps or more
       of insertion delay.
     - medium, rejected as stated
     - Port budgets count from the mean clock arrival at the registers, so insertion cancels. What
       remains is port register skew against the mean, which the tree is to hold within 30 ps
       and does not yet.
     - pending: sign-off port budgets and port skew at every corner on the routed top
   * - R1
     - A tile keeps ``job_free`` high until ``job_valid``, so the allocator picked it again and a
       second window overwrote the first before its job started.
     - high
     - An allocated bit per tile, set at allocation and cleared when ``job_free`` falls after that
       job's ``job_valid``.
     - mask (a two-tile mask, so allocations return to the same tiles at once), streams (windows
       loading ahead of their subfields)
   * - R2
     - The asynchronous assertion of ``rst_n`` reached the running stitcher through ``px_valid`` and
       ``rec_valid``, which then changed between clock edges.
     - high
     - ``px_valid``, ``rec_valid`` and every synchronous reset assert and release on ``clk`` edges.
       Only ``sf_ready`` and ``ref_ready`` fall at once.
     - reset_compute and reset_both (``rst_n`` falls between ``clk`` edges, the ready outputs are
       low 100 ps later, ``px_valid`` and ``rec_valid`` are low from the third ``clk`` edge),
       ``make check-reset-x``
   * - R3
     - The merge could stall a tile after its gather had read the SRAM, so a beat left more than 10
       cycles after the read of its last word.
     - high
     - ``rec_valid`` is a packet request before the first gather read. The gather starts at the
       grant and sends 256 beats without a stall.
     - streams (the last four jobs finish 162 cycles apart and wait for each other at the merge,
       every packet 256 consecutive beats), ``make check-latency`` (gather limit)
   * - R4
     - With each source row read once, a clamped edge row serves several output rows, so the beats
       of those rows left long after the read of their last word and broke the 10-cycle limit.
     - high
     - The clamped row is read again for every output row, four reads per row.
     - ``make check-latency`` (dy16 = -64 and 64, gather latency of every beat), rated (edge and
       corner peaks)
   * - R5
     - A compute reset changed the held status data while the fabric sampled it, so a DONE_COUNT or
       LAST_ID read could return a mix of old and new bits.
     - medium
     - Held data of the crossings has no reset. Only the request and acknowledge flops are reset.
     - reset_compute (DONE_COUNT read in the first cycle after the release), reset_crossing,
       ahb
   * - C1
     - At the SRAM height of 84 um the synthesized tile is 269 um wide, so a row of four slices
       gives a 1,344 x 311 um top, 4.3:1, against the roughly 2:1 of the requirements.
     - high
     - The tile is 168 um tall, the height of its two SRAMs stacked, and 127.9 um wide. A slice is
       the SRAM column, a channel and the tile.
     - ``make check-floorplan-sfa_tile``, top placement (894.834 x 448.200 um, 2.0:1, 53.1%)
   * - C2
     - The merge register took a registered one-hot select that fanned out to 8 x 128 AND gates
       across the die in the same cycle as the data crossed it, -476 ps at top placement.
     - high
     - Each tile's grant is applied at its own margin register, and the merge register is a plain
       OR of the eight margin registers.
     - every testbench run, unchanged. The top placement still failed margin to merge by
       -735 ps, because the OR sat a die's width from the margins (item C3).
   * - C3
     - At top placement every failing path crossed the die in one cycle: margin to merge (-735 ps),
       core reset to the margin load (-690 ps), reference write data to the far SRAMs (-640 ps) and
       ``job_valid`` and ``job_id`` to the far tiles (-510 to -610 ps). Setup WNS at SS was
       -735 ps after a bounded repair (TNS -563.8 ns, 2,166 endpoints) and -889 ps on global-route
       parasitics.
     - high
     - A relay register after each tile's margin register, the same for every tile. A reset copy
       per slice, two flops behind the core reset, and no reset on the merge's data registers. A
       second write stage for slices 2, 3, 6 and 7. A ``job_valid`` flop per slice and a ``job_id``
       flop per half row. The ``px_valid`` and ``rec_valid`` reset from the core reset still
       crosses the die in one cycle and is open.
     - testbench and ``make check-latency`` (gather 9, 9, 9 and 10 cycles, latency 37,055).
       Placed, the pipelined top reached -504.6 ps (TNS -44.2 ns); the open paths are in items C6
       and C7.
   * - C4
     - A trial global route of the placed top overflowed by 284,435 on M2, M4 and M6. The tiles use
       M1 to M6 and the top's M7 is vertical, so no horizontal layer is free over a tile, yet the
       placer put SRAM-wrapper and merge cells over the tiles.
     - high
     - Not yet fixed. The merge and feeder cores are now fenced into the edge strips, which
       keeps their cells off the slices; the margins and channels carry what crosses the rows.
     - pending: global route of the fenced top
   * - C5
     - The subfield SRAM is narrower than the reference SRAM, so a 22.5 um bay in front of it opens
       onto the margin. It holds margin registers and is not a channel between two hard blocks,
       but counted as one it is over the 12 um limit.
     - low
     - None. The bay is open on its margin side, so its cells reach the margin buses without
       passing between two hard blocks.
     - top placement (bay 22.5 um), pending: floorplan check of the placed top
   * - C6
     - Synthesis merged equal registers, so the 12 reset flops of the top came out as 4 (one copy
       drove every slice and the merge) and the two half rows of a row shared one ``job_id``
       stage. The pipelining of item C3 was partly undone in the netlist.
     - high
     - The top is synthesized with ``opt -keepdc``, which keeps every register copy.
     - ``flow/synth.tcl``; the synthesized top has 16,789 cells (16,731 with merging)
   * - C7
     - The fenced top read -1,228 ps (relay to merge register) on tile views written from the
       placed tile, whose clock tree path runs from 0 to 2,893 ps. On views from the tile's
       clock-tree database it reads -86.5 ps, the worst path the asynchronous reset to
       ``sf_ready``. The top's clock tree then spread its registers over 1.66 ns.
     - high
     - The top reads views from a tile with its tree. The reset path to ``sf_ready`` and the top
       tree are not yet fixed.
     - pending: ``make place-sfa_top`` at -50 ps or better, ``make cts-sfa_top``
   * - D1
     - The top's register arrivals run from 750 to 1,241 ps at route (spread 491 ps, insertion 1.1 ns)
       on a hand-built distribution padded from the port down, so no top path is safe at 1 GHz and
       hold is left without repair.
     - high
     - Not yet fixed. The tree is to be built from the data flow, with a trunk along the channel, one
       balanced branch per slice and leaf clusters per slice and strip.
     - run 6 (record "Top routing, third attempt"): setup -492.5 ps, hold -137.4 ps
   * - D2
     - Slice-local logic is timed across the die: the south tiles' free flags reach the feeder (-474
       to -420 ps), tile 5's ``sf_free`` reaches its own SRAM's select through four margin taps (-459
       ps), the feeder's write data reach ``u_sram_ref1`` (-445 ps) and the reset copies reach the
       merge's clock-gate enables (-359 to -321 ps).
     - high
     - In part. Each tile's three status flags (``job_free``, ``sf_free``, ``ref_free``) now take
       a return stage in the feeder ahead of its own registers (``*_free_stage``), which the
       placement stage puts, for the tiles of the east halves, in the box of the feeder's half
       stages midway along the row (flow/half_stages.tcl); the west tiles' stages stay free
       between their ends. All three flags of a tile take the same two cycles. A tile lowers
       them together, only when ``job_valid`` reaches it after both of its SRAMs are written,
       and the allocator takes the tile again only once it has seen ``job_free`` low, by when it
       sees the other two low as well; a rise seen a cycle later only starts a load a cycle
       later. The port selects, the write data and the reset copies into the merge's clock gates
       are not changed here. On routed run 14 the four worst setup paths are all tile outputs:
       tile 5's ``sf_free`` into its subfield SRAM's enable (-214.6 ps at SS), whose AND gate
       with the feeder's ``sf_write[5]`` placement put beside the feeder's fence (x = 111.8 um,
       the SRAM's pins at x = 319.2 um), so the flag ran 200 um west along the margin and back;
       tile 4's ``sf_free`` into its return stage (-212.2 ps); tile 0's ``px_valid`` into its
       merge margin's pixel clock gate (-181.1 ps); and tile 4's ``rec_valid`` into the merge's
       ``rec_request[4]`` in the east strip, 600 um away (-180.6 ps). The tiles' clock-to-output
       at their pins is 0.49 to 0.61 ns. A probe at placement (run 12's global placement, the
       placement stage from a copy of its script) set each subfield SRAM's port select (19 cells
       and the buffers feeding them) into a box of 18 by 3.8 um in the margin at the SRAM's
       control pins before legalization: the worst slack at a subfield SRAM's ports on
       placement estimates rose in all eight slices (slice 4 from 8.7 to 249.0 ps, slice 5 from
       21.5 to 73.3 ps), and the slice's worst path then runs from the feeder's ``sf_write[5]``
       in the west fence, 700 ps of wire to the SRAM. The reference SRAMs of slices 4 and 5
       stay at 17.9 and 6.1 ps on the same kind of path (``ref_address[21]``): the write stages
       of the even halves stay in the feeder's fence, while those of the odd halves stand
       midway along their rows. Global placement with the boxes as fences diverged at its first
       iteration (GPL-0302 set the boxes' target density to 0, then GPL-0304). Not routed, not in
       the flow.
     - run 6 after the tree; top run 10a after the tree: ``job_free`` of tiles 6 and 7 -471.9 and
       -429.2 ps; bench, ``make check-latency`` and ``make check-reset-x`` pass with the stage
       (tile period 37,558 cycles, 213,004 subfields/s, latency 37,055 cycles); top run 11
   * - D3
     - ``rst_n`` is asynchronous, but its input delay counts from the clock's mean arrival, so the
       tree's insertion lands in a one-period bound that no wire can meet (-501 ps).
     - medium
     - Fixed in the constraints, not yet in a routed top. ``rst_n`` reaches only the reset
       synchronizer's clear pins; its input delay is now set against the clock source
       (``-clock clk``, no reference pin), so the one-period bound
       (``set_max_delay -ignore_clock_latency``) counts from the pin's own edge, and the
       synchronizer's two stages take the release. An earlier try (run 7) changed the reference
       and was not kept.
     - run 6 after the tree; OpenSTA on the clock-tree database of top run 9 with the new
       constraints: the bound to both stages' RESETN pins from -208.5 ps to +960.4 ps (placement
       parasitics, SS)
   * - D4
     - Scan chains are stitched before the relays and half stages move, so scan links run 300 um (-597
       ps).
     - medium
     - Fixed in the flow. The tree stage stitches every chain of the top again once placement has
       moved the relays and half stages (flow/scan_order.tcl), each chain starting at its tile as
       the RTL has it. Run 7 had moved the stages ahead of the stitching, but its global placement
       diverged (D5).
     - run 6 after the tree; runs 7 and 8; top run 10a (record "Top, clock tree with the chains
       stitched after placement"): the scan links into moved relays no longer among the misses;
       top run 11 sign-off: the tiles' scan inputs match the synthesized netlist and the RTL
   * - D5
     - The top's global placement diverges when three pins move by 1 um (runs 7 and 8), and its
       timing-driven repair adds 72% to the movable area.
     - high
     - Not yet fixed. The designed stages are to be placed and fixed before global placement.
     - runs 7 and 8 (record "Top routing, third attempt")
   * - D6
     - Eight M4 spacing violations where each column's two SRAMs abut, and one M6 short at tile 1's
       pins.
     - medium
     - Fixed in the floorplan, not yet seen routed. The subfield SRAM's first read-data pin lies
       48 nm from its edge, and its M4 wire then stood 48 nm from the reference SRAM's M4
       obstruction at the joint. The subfield SRAM now stands 0.384 um (two pin periods) off the
       reference SRAM, into the margin (flow/floorplan_sfa_top.tcl).
     - run 6 detailed route, 9 violations; run 9, 8 violations; top run 11
   * - D7
     - The tile's clock-tree stage added 9,073 hold buffers (6.4% of the area) for 9,031 flops.
     - medium
     - In part. About 7,000 of them were on scan links between neighbours of a chain on different
       branches of the tree. The tree stage stitches the chains again leaf by leaf (flow/scan_order.tcl),
       which leaves 3,148 hold buffers. Of those, 1,279 sit between the read-data ports and the
       loader, whose minimum input delay is 0 ps at the mean clock arrival; that budget is not
       changed.
     - tile run 8 (record "Tile routing, fourth attempt"): 9,968 to 3,148 hold buffers, scan shift
       check passes; tile run 10 (record "Tile routing, fifth attempt"): 2,507 at the tree and 190
       at global route
   * - D8
     - Read-port select and storage fan-out nets are left unbuffered in the band (worst slew 0.776 ns
       at a read mux).
     - medium
     - Fixed. The scan-enable nets, 275 of run 8's 402 slew pins, are repaired at the tree and on
       global routes (flow/adopt.tcl). The repair on global routes aims 15% under the limit,
       because the routed slews came out higher than the global routes' (flow/route.tcl). Each
       tie load has a tie cell of its own (flow/place.tcl), and the ECO stage gives the RVT
       drivers left over the limit their LVT twin on the same layout (flow/eco.tcl).
     - earlier tile sign-off run (record "Tile: whole sign-off runs"), 1,249 slew pins; run 8, 402;
       run 10 with the ECO stage, 36 at SS; run 11 (record "Tile routing, sixth attempt"), 6 in the
       flow before the ECO and 0 at sign-off at every corner
   * - D9
     - The ECO stage reroutes the whole block: its incremental global route drops the clock nets' non-
       default rule (25,096 and 66,882 violations).
     - medium
     - Fixed for hold. The ECO stage no longer buffers or routes: it swaps cells on the last hold
       paths from LVT to RVT, which share one layout, so no cell moves and no wire changes, and
       undoes a swap that costs setup (flow/eco.tcl). Hold is still repaired on the global routes
       too (190 buffers in tile run 10). Slew misses are not mended this way, since their drivers
       would need a larger cell or SLVT.
       At the top, whose hold the swaps mend only in part, a repair stage after the ECO stage
       (flow/repair.tcl) buffers slew and hold with every old cell held, and routes again only
       the nets it changes: the incremental global route took no rule off a clock net (no GRT-0273), but the
       detailed router worked over the whole die (159 min), and its hold buffers stood up to
       175 um from the nets that they split, so setup fell to -1,399.6 ps. With placement
       estimates under the SPEF and the routed tile's models (run 16), setup fell to -2,576.5 ps
       the same way: the repair had put the buffers beside their pins, and the legalizer, called
       without first setting the new fence members inside their fence, packed those standing just
       outside the merge's fence toward its corner. The stage now pulls them in first, as every
       other stage does. Run 17 routed with no violation in 1 h 10 min and gave hold -16.1 ps at FF
       and -7.4 ps at SS, setup -191.0 ps and 15 slew pins at SS. Since its second detailed
       route kept the top from its GDS and sign-off in one session, the top now repairs hold the
       same way on the global routes, ahead of its one detailed route (flow/route_hold.tcl), and
       streams its ECO database: run 20 routed with no violation and gave hold -32.0 ps at FF,
       setup -454.5 ps and 242 slew pins at SS (record "Top hold repair on the global routes").
     - record "Tile routing, second attempt"; tile run 10 (record "Tile routing, fifth attempt"):
       11 cells swapped, routed hold from -2.8 ps to +4.0 ps at FF, setup from +9.7 to +9.2 ps;
       top run 15 (record "Top repair on the routed database, first attempt"): hold -107.4 to
       -19.6 ps at FF, setup -214.6 to -1,399.6 ps at SS; top runs 16 and 17 (record "Top repair
       on the routed database, second and third attempts"); top run 20 (record "Top hold repair on
       the global routes")
   * - D10
     - Four tile ports (``job_valid``, ``px_ready``, ``scan_out[0]``, ``scan_out[3]``) meet logic
       without a buffer.
     - low
     - Fixed. At the tree stage every port that reaches anything but buffers and inverters gets
       a buffer at its pin (flow/adopt.tcl), after the chains' restitch, which had left
       ``scan_out[1]`` and ``scan_out[2]`` bare in run 8 too.
     - earlier tile sign-off run, electrical; tile run 10 sign-off: port buffers pass
   * - D11
     - The tile's detailed route takes 3 to 4 h on 12 threads and the top's about 2 h, each at 25 to
       35 GB, so ``make signoff`` from an empty build does not fit a session.
     - high
     - In part for the tile. A fence member standing across its fence's west edge made the
       legalizer pack its whole group toward the fence corners; every member is now set inside its
       fence before each legalization. With that and the scan order of D7, the tile's detailed
       route finished clean in 58 min. Detailed routing is bounded to 20 iterations at both levels.
       The top's route is not yet faster.
     - tile run 8 (record "Tile routing, fourth attempt"): 0 violations after 8 iterations, route
       stage 1 h 6 min
   * - D12
     - The top's scan, floorplan and power-grid stages load the tile's three timing views, but
       waited only for its abstract, so from an empty build ``make cts-sfa_top`` started the top's
       scan stage before the typical and fast views existed and stopped.
     - low
     - Fixed in mk/flow.mk: those stages wait for the views, without running again when a view
       changes.
     - a build of the top from an empty folder (record "Top, clock tree with the chains stitched
       after placement")
   * - D13
     - The top's chains, stitched again after placement in nearest-neighbour order (D4), link
       registers of different clock groups: a feeder half-stage register's output feeds a merge
       margin register's scan input with the capture clock 250 ps later at FF, so shift-mode hold
       misses by up to 226.6 ps at FF on global routes, where run 9 missed by 124.0 ps.
     - high
     - In part (flow/scan_order.tcl). The top's flops of the chains through tiles are shared out
       to the chain of the nearest tile and follow each other leaf by leaf, by rising clock
       arrival at FF. On run 11's tree the scan inputs missing hold fell from 873 to 29 (worst
       -168.8 to -95.6 ps) and the longest link from 1,030 to 385 um. The 29 left miss at SS,
       where leaves of equal arrival at FF lie up to 190 ps apart, so the top's tree (D1) is
       still needed.
     - top run 11 after global-route repair (``5_global_repair_timing.txt``): ``ref_write_data[243]``
       to ``g_margin[4].px_data_hold[11]/SI`` -226.6 ps; top run 12 (record "Top routing, sixth
       attempt")
   * - D14
     - ``ref_ready`` and ``sf_ready`` are each gated with the synchronized reset in one AND gate at
       the top. Placement put both gates beside the reset synchronizer in the north-west corner,
       while the ``ref_ready`` pin is at the south-west corner, so the ready register's output runs
       north and back (-396.4 ps placed, -349.4 ps after the tree at SS).
     - medium
     - Not yet fixed. Moving the gates to their pins would stretch the other input, the
       synchronized reset, over the same distance, so each port needs a reset copy of its own
       beside its pin (an RTL change), or the synchronizer a place between the two pins.
     - top run 11, ``3_place_timing.txt`` and ``4_cts_timing.txt``
   * - D15
     - The port buffer that the tree stage gives a bare output port moved the port onto a new net
       and left the old net under the port's own name, which the Verilog netlist reads as the port
       itself: the top's final netlist of run 11 has a loop through ``sf_ready`` and two drivers on
       each scan output, so structure fails and equivalence finds ``sf_ready`` different.
     - high
     - Fixed in flow/adopt.tcl: the port keeps its net and the cells move to the new one, as for
       input ports. Top run 12 has no loop, and its equivalence and RTL checks pass.
     - top run 11 sign-off (``--only`` run, record "Top routing, fifth attempt"); top run 12
       sign-off, equiv and rtl (record "Top routing, sixth attempt")
   * - D16
     - The feeder's half-stage registers move to the margins after global placement and take their
       output inverter along, but where global placement's repair had put a buffer between the two,
       the inverter was not found and stayed beside the feeder (100 stage registers in run 11).
       ``job_id`` of half 3 then ran from the south margin back to an inverter at the feeder and out
       again to tile 7 (-356.8 ps routed, the top's worst path).
     - high
     - Fixed in flow/half_stages.tcl: the search for a register's output inverter goes through
       global placement's buffers, which are taken out afterwards. 841 inverters moved in run 12
       (823 in run 11), and the job bits left the list of the top's worst paths.
     - top run 12 placement and clock tree (record "Top routing, sixth attempt")
   * - D17
     - In the tile, one TIELOx1 of the loader's table drove 39 inputs (one tie cell per module from
       synthesis), with 0.369 ns of slew at every corner, and the leaf buffers under the loader's
       second write-clock gate stood 44 to 47 um outside their registers' box, which gave one clock
       pin 60.5 ps of slew at TT against 60 ps.
     - medium
     - Fixed. Each tie load gets a tie cell of its own after placement (flow/place.tcl), and a leaf
       buffer more than 10 um outside its registers' box moves to their centroid before the tree's
       legalization (flow/cts.tcl).
     - tile run 11 sign-off (record "Tile routing, sixth attempt"): electrical and clocks pass, worst
       clock-pin slew 48.1 ps at TT
   * - D18
     - The top's restitch after the tree continues each chain through a tile from the net of the
       tile's last scan output, which the RTL had named after the top's scan output port, and
       moves the port to the chain's last flop. The net left behind keeps the port's name, so the
       final netlist drives each of ``scan_out[0]`` to ``scan_out[7]`` twice (structure fails on
       drivers that can fight, and flat timing finds those nets partly without parasitics).
     - high
     - Fixed in flow/scan_order.tcl: the net left behind is renamed. Top run 14's structure
       check passes 7 of 7 items, and the scan check traces every chain on its final netlist.
     - top run 12 sign-off, structure (record "Top routing, sixth attempt"); top run 14
       sign-off, structure, and ``make check-scan-sfa_top`` (record "Top routing, seventh attempt")
   * - D19
     - Top run 12 has 188 clock pins over the 60 ps slew limit at TT, the worst 367.9 ps at
       ``u_merge/g_margin[5].px_data_hold[25]``, whose clock net is driven by a repair buffer
       (``wire53571``) over 132 by 88 um, and 310 signal pins over the 0.32 ns limit at SS, mostly
       margin taps and merge inputs on long wires. Port skew is 55.3 ps against 50 ps at SS.
     - high
     - Open. Each merge margin's 128 pixel registers lie along a row of tiles behind one clock
       gate, and the builder set that gate's whole tree in one channel, 70 to 164 um from the
       leaves' registers. Splitting the leaf nets after the tree cleared the clock pins on the
       tree's estimate (178 to 0 over 60 ps) but put up to 296 ps on the branches above them at
       global route; cloning the wide gates before the tree crashed the repair. The signal pins
       over the slew limit fall from 310 to 260 with the ECO stage's threshold swaps, and to 15 at SS
       with the repair stage on the routed top (run 17), the worst two of them margin 5's clock
       pins (0.437 ns). The cure
       left is to place each margin's pixel registers within about 100 um of each other.
     - top run 12 sign-off, clocks and electrical (record "Top routing, sixth attempt"); three
       attempts, top runs 13 and 14 (record "Top routing, seventh attempt")
   * - D20
     - The top is built on the tile's views from its clock-tree database, whose clock tree path
       of ``clk`` is 32 to 44 ps longer than the routed tile's (SS: 290.9 to 408.4 ps against
       247.4 to 376.0 ps). The top clocks the tiles' pins early by the views' mean insertion, so
       the routed tiles' registers are clocked that much ahead of the top's, and tile outputs
       into the top's registers lose that much hold in flat timing.
     - medium
     - In part. The top's stages up to the ECO stage still read the clock-tree views, so that
       they run while the tile routes. The top's sign-off, ``make check-clocks`` and the repair
       stage on the routed top read models of the routed tile instead
       (``make signoff-views-sfa_tile``, written from the tile's final database and SPEF the
       same way, mean clock arrival 285.1 ps at SS against 327.5 ps). On top run 14 the tiles'
       clock pins then sit 12.0 to 22.0 ps from the registers' mean at SS and 16.4 to 25.0 ps
       at FF, within the check's 30 ps, where the clock-tree views put them 53.6 to
       68.3 ps away; the repair stage's starting point on run 14's ECO database reads setup
       -184.5 ps at SS (from -214.6 ps) and hold TNS -44.8 ns at FF (from -27.1 ns), the hold
       that the clock-tree views hid.
     - tile hand-off models against the tile's views (record "Top routing, seventh attempt");
       ``make check-clocks`` on top run 14 with either model; the repair stage's log of run 16
       (record "Top repair on the routed database, first attempt")
