Top routing, fourth attempt
===========================

Run 9 is the top built from the committed scripts of commit f87c556 on the tile views of run 8
(record "Tile routing, fourth attempt"). The views now come from the tile's clock-tree database
by default (``TILE_VIEW_SOURCE = 4_cts`` in mk/views.mk), so the top's stages up to the tree ran
while the tile was routed, and the top's route took the routing lock when the tile's router
finished. Compared with run 6, the top's scripts differ only in the legalization (fence members
set inside their fences first) and in the route bound, which now applies at both levels.

Stages
------

::

    3_place: timing: slow corner setup WNS -227.7 ps, TNS -1039.4 ps
    cts_registers: after padding, group means at SS from 1017.5 to 1111.8 ps
    4_cts: slow corner setup WNS -474.4 ps, TNS -18702.7 ps
    4_cts: fast corner hold WNS -111.7 ps, TNS -61994.5 ps
    4_cts: slow corner clock clk, 6161 registers, insertion 1100.1 ps (778.3 to 1140.9), spread 362.6 ps
    route: the global route leaves 0 congested gcells, overflow 0 (limit 2000)
    5_global_repair: slow corner setup WNS -484.3 ps, TNS -22029.4 ps
    5_global_repair: fast corner hold WNS -124.0 ps, TNS -72072.5 ps

Placement missed setup by 227.7 ps (run 6: 169.3 ps) and the tree by 474.4 ps (run 6: 582.6 ps).
The top's timing structure is unchanged from run 6, and its findings D1 to D5 in the design
review stand. Global routing took 5 min 35 s (2,651,083 um) with no overflow.

Detailed routing on 12 threads, bounded to 20 iterations::

    iteration         0      1      2    3   4 to 19
    violations   12,007  1,393  1,089   27   8
    elapsed (min)  40.9   46.6    5.1  2.3   a few seconds to 2 min each

The route stage took 2 h 2 min (peak 36.5 GB). The 8 violations left are the M4 spacing at the
joint of each column's two SRAMs, one per SRAM pair, on the subfield SRAM's first read-data pin
(``sfm_rdata[0]`` of ``u_sram_ref0`` and the like), as in run 6 (finding D6)::

    violation type: Metal Spacing
        srcs: net:sfm_rdata\[0\] inst:u_sram_ref0/u_mem
        bbox = (146.2280, 317.2800) - (146.2520, 317.3280) on Layer M4

Routed and extracted::

    5_route: slow corner setup WNS -563.4 ps, TNS -30524.6 ps
    5_route: fast corner hold WNS -145.2 ps, TNS -85906.9 ps
    5_route: slow corner clock clk, 6161 registers, insertion 1098.1 ps (772.2 to 1179.1), spread 406.9 ps

Final stage
-----------

The top's first final stage placed 6,627,659 fillers, passed the grid checks of both supplies,
wrote the database, DEF and netlist (25 min on one busy thread, 27 GB), and then failed in the
GDS step::

    Warning: Macro not found in LEF file: sfa_tile - creating dummy macro
    gds: cells without layout: fakeram7_256x256 fakeram_256x128; orphan cells:
    Error: final.tcl, 57 child process exited abnormally

Two faults of the stream script showed here for the first time, since no top had reached it
before. The tile's abstract was passed by a relative path, which KLayout resolves against the
DEF's folder (the tile's own GDS then fills the dummy, so the stream lost nothing), and the
script counted the SRAMs, which have no layout in the platform and stay as LEF abstracts, as
cells without layout. flow/final.tcl now passes every LEF by its full path, and
flow/stream_gds.py accepts the named abstracts as empty cells. The GDS of run 9 was streamed by
running flow/stream_gds.py with the arguments that flow/final.tcl gives it, on the final
stage's DEF (1 min 36 s, 198 cells); the rest of the stage is unchanged by the fix, and
``make final-sfa_top`` repeats the whole stage. Final timing::

    6_final: slow corner setup WNS -563.4 ps, TNS -30524.6 ps
    6_final: fast corner hold WNS -145.2 ps, TNS -85906.9 ps

Whole sign-off run
------------------

``signoff run signoff/sfa_top.toml -j 8 --record --out build/signoff/sfa_top`` was started at
04:40 on the GDS, database and netlist of run 9 and on the tile's GDS of run 8. (A first start a
few minutes earlier was stopped, because a picture target had started the final stage again
beside it.) When the session ended, it had not finished, so it wrote no row in runs/signoff.csv.
What it printed in its first 45 minutes::

    PASS  lock, size, design, bench (12 of 12), coverage, mutants, grid (7 of 7), placement (4 of 4)
    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]] what =
                       "unread_input": htrans[0], hwdata[16], hwdata[17], hwdata[18], hwdata[19] and 12 more
    FAIL  equiv        fail macros: 8 of 6536 macro inputs differ from the synthesised netlist:
                       u_tile7/scan_in[0], u_tile6/scan_in[0], ... and 3 more
    FAIL  rtl          fail macros: the same 8 tile scan inputs differ from the RTL
    FAIL  gatesim      8 of 16 items passed; synth/test=workload fails from seed2:
                       ERROR at 6000 ps, cycle 6: ERROR response without its second cycle
    FAIL  crossings    fail unlisted/func: 90 crossings with no [[crossing]] entry: hresetn
                       (asynchronous) to u_fabric_reset_sync.meta (clk), rst_n (asynchronous) to
                       u_reset_sync.u_second (clk), rst_n_core (clk) to u_compute_reset_sync.meta (hclk) and 6 more

These are the top's first sign-off findings outside layout and timing, and each stands in
signoff/pending. The structure, equivalence and crossing items need entries in the top's
configuration with their reasons (the unread AHB-Lite bits, the chains stitched through the
tiles after synthesis, the reset and handshake crossings); the gate-level failure is the top's
form of the early-reset case that the tile's bench already allows for, and needs the same
treatment in the bench.

Own checks on the final netlists
--------------------------------

- ``make check-scan-sfa_tile`` and ``make check-scan-sfa_top``: PASS, 4 of 4 and 9 of 9 chains
  (9,412 to 10,704 stages through the tiles at the top, 10,960 shift cycles).
- ``make check-flat-timing``, func at SS, on the final netlists and SPEFs of both levels: FAIL,
  as the top's own timing says::

      flat func slow: setup path -422.4 ps from u_tile7/job_free$_SDFF_PN0_/QN to u_feeder/job_free_reg[7]$_SDFF_PN0_/D
      flat func slow: setup WNS -511.4 ps, TNS -38612.6 ps, 514 violating endpoints
      flat func slow: hold WNS -167.0 ps, TNS -145717.3 ps, 2747 violating endpoints

  At FF in func mode hold misses by 149.2 ps on 4,694 endpoints; in shift mode at SS setup
  misses by 159.6 ps on 2 endpoints and hold by 167.0 ps. The shift session at FF and
  ``make check-clocks`` had not finished when the session ended. A first
  start of the check rebuilt both levels' final stages through the GDS rule, beside the top's
  sign-off run, and was stopped; mk/sta.mk now keeps the final files out of the checks'
  prerequisites. The tile's rebuilt final stage wrote the same timing and a GDS of the same size
  (135,583,002 bytes) as the one that its sign-off run had read.

Second whole sign-off run
-------------------------

With the top's sign-off configuration of commit 02aba4e (unread AHB-Lite inputs allowed with
their reason, the crossings listed, patience 3), ``signoff run signoff/sfa_top.toml -j 4 --record
--out build/signoff/sfa_top`` was started again on the same GDS, database and netlist of run 9.
After about 1 h 45 min the machine was shut down with drc at window 487 of 847 and ir, routing,
clocks, sdc, constrained, exceptions, levels, goals and record not yet reported, so the run wrote
no row in runs/signoff.csv and its report was lost with the build folder. What it had printed,
each check's time in seconds::

    PASS  lock, size, design, structure, bench, coverage, gatesim (16 of 16), mutants (1767),
          lvs (2260), power (3322), placement (3827), parasitics, corners, crossings (4741),
          grid (5236)
    OPEN  equiv, rtl   the eight tiles' scan_in[0] pins, as in the first run
    FAIL  electrical   557 pins over the slew limit at SS, worst margin_tap_1551/A 0.503 ns;
                       534 ports meet logic without a buffer
    FAIL  slack        setup at SS -563.4 ps on 457 endpoints; hold -167.0 ps at SS and -145.2 ps
                       at FF on 2,570 endpoints; recovery from rst_n into u_reset_sync -192.8 ps

structure, crossings and gatesim now pass at the top. The recovery miss is finding D3 (the reset's
input delay counted from the registers' mean clock arrival), fixed in the constraints since. The
bare ports are fixed in the flow since tile run 10 (flow/adopt.tcl, at both levels), and the
equivalence items by the chains' restitch at the tree stage (record "Top, clock tree with the
chains stitched after placement"); both are first seen routed in top run 11. drc, ir, routing,
clocks, sdc, constrained, exceptions, levels and goals of the top have not yet reported in a
whole run.
