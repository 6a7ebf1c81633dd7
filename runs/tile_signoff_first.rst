Tile: first whole sign-off run
==============================

``signoff run signoff/sfa_tile.toml -j 8`` on the tile's GDS, database and netlist from the routed
database (``make final-sfa_tile FINAL_SOURCE=5_route``; run record "Tile routing, second attempt").
Its report is build/signoff/sfa_tile/report.json; the lines below are copied from the run's output.

First run
---------

::

    SIGNOFF FAIL sfa_tile (not signed off): 22 passed; failed: gatesim, slack, clocks, electrical, record

    PASS lock, size, structure, placement, design, crossings, equiv, grid, coverage, bench, lvs,
         parasitics, corners, exceptions, constrained, sdc, power, drc, routing, rtl, ir, mutants
    FAIL slack     setup/func/SS: -0.043475 ns, u_refrf/entries[253] to
                   u_refrf/g_read[5].u_port/operand[5]; 13 of 18197 endpoints miss, by 0.246 ns in all
                   hold/func/FF: -0.017838 ns, rfm_rdata[254] to
                   u_loader/g_fill[0].u_fill/staging_q[254]; 513 of 18197 endpoints miss, by 3.536 ns
                   hold/func/TT: -0.012213 ns; 115 endpoints (shift mode alike)
    FAIL electrical slew at SS: 1249 pins over 0.32 ns, worst u_refrf/g_read[8].u_port/_0742_/B2
                   0.7756 ns (248 at TT, 134 at FF)
                   port_buffers: job_valid, px_ready, scan_out[0], scan_out[3] meet logic unbuffered
    FAIL clocks    clock-pin slew at TT: 154.09 ps (at most 60), u_refrf/entries[96]/CLK; 43 of
                   9031 pins over
    FAIL gatesim   every run, synthesized and final netlists: "ERROR at 2000 ps, cycle 1: record
                   with unknown subfield ID a2df", from the seeds that start the flops at random
    FAIL record    runs/signoff.csv had no row for sfa_tile (the run was made without --record)

Figures: 72,301 cells at synthesis, die 21,482 um2, cell area 11,073 um2, 213,010 subfields per
second and a latency of 37,055 cycles in the bench.

What the misses say
-------------------

- Setup and slew: the worst setup path and the worst slews are in the register file's read ports.
  A storage flop drives an INVx2 and a BUFx2 that fan out to five read muxes (55.7 fF, 465 ps of
  slew at SS). Repair left the storage band's cells at their size, since the band was 68% full,
  and the ECO stage that would have repaired slew on routed parasitics did not finish.
- Hold: the SRAM read data inputs (``rfm_rdata``) reach the loader's staging flops 8 to 18 ps
  short at FF; the ECO stage had 316 hold buffers for these, not routed.
- Clock slew: 43 storage flops of the register file sit on leaf nets over 60 ps at TT.
- Port buffers: four tile ports reach logic without a buffer; the flow buffers ports only where
  the synthesized netlist had none in front of a flop.
- Gate-level simulation: the bench checked px_valid and rec_valid from the first clock edge.
  The specification (section Resets) lets both stay high until the third edge after rst_n falls,
  and rst_n is low from time 0 with no falling edge, so a netlist started at random showed a
  record at cycle 1. The bench now treats power-up as a reset window and checks the streams from
  the first window's close; the second run below has this bench.

Second run
----------

Made with ``--record`` after the bench change; see below.

Next
----

- Keep the ECO stage from re-routing the clock trunks, then repair slew, setup and hold on routed
  parasitics; widen the storage band or let repair size its drivers.
- Buffer the four ports in the floorplan stage.
- Cap the register file's leaf clock nets or give its gates smaller clusters.
