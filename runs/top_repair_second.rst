Top repair on the routed database, second and third attempts (runs 16 and 17)
=============================================================================

Run 15 (record "Top repair on the routed database, first attempt") met hold on the routed top but
lost setup by 1,399.6 ps, with hold buffers 175 um from the nets that they split. Runs 16 and 17
start again from run 14's ECO database, with ``make repair-sfa_top``; nothing before the stage ran
again.

The routed tile's models
------------------------

The top's stages time the tiles on models written from the tile's clock-tree database, so that
they can run while the tile routes. Their tree latency is 42 ps longer at SS than the routed
tile's (mean clock arrival 327.5 against 285.1 ps; FF 220.0 against 180.8 ps), review finding
D20. Every tile output into a top register then launches 40 ps late in the top's view, which
hides that much hold. ``make signoff-views-sfa_tile`` now writes the same models from the tile's
final database and SPEF (build/flow/sfa_tile/views_final, flow/abstract.tcl), and the top's
sign-off configuration, ``make check-clocks`` and the repair stage read them. The abstract stays
the one the top was built on.

``make check-clocks`` on top run 14, with each model::

    clock-tree models:  clk pin of u_tile5 813.3 ps, with the view's 349.7 ps inside 63.6 ps from the mean, limit 30 ps, FAIL
    routed models:      clk pin of u_tile5 809.7 ps, with the view's 311.7 ps inside 22.0 ps from the mean, limit 30 ps, PASS

    tiles' clock pins from the registers' mean   SS 53.6 to 63.6 ps  ->  12.0 to 22.0 ps
                                                 FF 59.7 to 68.3 ps  ->  16.4 to 25.0 ps

The tile's own sessions pass as before (port registers 43.6 ps from the mean at SS). The top's
port registers are reported, not judged, by that check: the worst stands 165.1 ps from the mean
at SS (``g_margin[6].px_data_hold[12]``, D19).

On run 14's ECO database the repair stage's starting point then reads::

    5_repair_before: slow corner setup WNS -184.5 ps, TNS -17697.9 ps     (clock-tree models: -214.6 ps, -18432.7 ps)
    5_repair_before: fast corner hold WNS -107.4 ps, TNS -44845.7 ps      (clock-tree models: -107.4 ps, -27093.5 ps)

and the hold repair adds 6,465 buffers (4,799 on the clock-tree models).

Run 16
------

Run 16 is the stage of commit 427ef44: placement estimates under the SPEF and the routed tile's
models, on 8 threads::

    repair: after the hold repair, new nets estimated (1.6 min): hold 6.0 ps at FF, 6.1 ps at SS, setup -184.5 ps at SS (TNS -16925.3 ps), 81366 instances
    repair: 6982 new cells (BUFx2_ASAP7_75t_R 6465, BUFx12f 301, BUFx16f 130, others 86), 4 resized
    repair: 4908 new cells joined their loads' fence
    repair: legalization within 40 um failed: DPL-0036        (2 cells; the 150 um pass placed them)
    repair: 11138 nets to route again

    detailed route: 39,770 violations after iteration 0 (66.4 min), 1,529, 975, 29, 0 after iteration 4
    repair: routed and extracted (140.8 min): hold -16.5 ps at FF, -5.0 ps at SS, setup -2576.5 ps at SS (TNS -459193.8 ps), 81366 instances
    pins over the slew limit at SS: 3,466; over the capacitance limit: 158

The stage took 2 h 22 min at a peak of 39.1 GB. The worst path is tile 7's ``px_data[7]`` into its
margin register, through eight hold buffers::

    u_tile7/px_data[7] (sfa_tile)        61.53 fF   989 ps slew   1668.6 ps
    u_merge/hold61548/Y (BUFx2)           6.22 fF                 2024.1      at (823.4, 12.2) um
    u_merge/hold59683/Y (BUFx2)          54.83 fF                 2168.4      at (808.6, 27.0)
    u_merge/hold61549/Y (BUFx2)          46.79 fF                 2518.5      at (802.1, 212.2)
    ...
    u_merge/_09121_/Y (AND3x1)           51.29 fF   827 ps slew   4059.4      at (800.7, 216.8)
    g_margin[7].px_data_hold[7]/D                                 4569.9      slack -2576.5 ps

The tile's pin is at (799.1, 216.8) um. The chain zigzags between the pin's row and the die's
south edge, 200 um each way.

Cause
-----

A probe ran the stage from a copy of its script up to the hold repair and wrote every new cell's
place: all eight buffers of that chain stood within 0.6 um of the pin, at x = 799.5 to 801.1 um.
Legalization moved them. They had joined the merge's fence by the loads' fence rule, but stood
just west of its edge (x = 800.33 um), and the stage called the legalizer directly. As found for
the tile's lanes (record "Tile routing, fourth attempt"), the legalizer then takes the group's
movable members off their sites and packs them toward the fence's corner, and the largest move
that it reported (82.5 um) did not count the 200 um by which those buffers had gone south. Every other stage sets each
fence member inside its fence first (``pull_into_fences`` in flow/adopt.tcl, through
``legalize``); the repair stage now does too. This is also the likelier cause of run 15's
distant buffers, which its record put down to the missing wire estimate.

On a probe of the corrected stage up to legalization, 1,718 new cells were set inside their fence,
13 of 6,982 new cells moved more than 20 um (largest 82.5 um), and the placed estimate with the
SPEF over it gave::

    repair: placed, SPEF with placement estimates under it: hold -50.6 ps at FF, -15.0 ps at SS, setup -184.5 ps at SS (TNS -18655.2 ps)

That estimate keeps a split net's whole SPEF on the part that kept its name, so it is not a
prediction of the routed figures.

Run 17
------

Run 17 is the corrected stage (commit 889aa64) on 12 threads, alone on the machine. The repair
itself is the same as run 16's (6,982 new cells, 11,138 nets to route again)::

    fences: 1718 members set inside their fence ahead of legalization
    repair: legalization within 40 um failed: DPL-0036        (the same 2 cells; largest move 82.5 um)

    iteration          0      1     2     3     4     5     6
    violations    32,379  1,461   994    27     8     8     0
    elapsed (min)   29.3   27.1   4.5   3.6   0.6   0.2   0.3

    repair: 0 violations after detailed routing (68.7 min)
    repair: routed and extracted (69.5 min): hold -16.1 ps at FF, -7.4 ps at SS, setup -191.0 ps at SS (TNS -17555.9 ps), 81366 instances
    5_repair: slow corner clock clk, 6185 registers, insertion 1097.4 ps (799.7 to 1263.0), spread 463.3 ps

    pins over the slew limit at SS: 15, worst 0.437 ns at g_margin[5].px_data_hold[25]/CLK (D19); capacitance: 0

The stage took 1 h 10 min at a peak of 40.3 GB. The worst setup path is tile 4's ``sf_free``
into its return stage (-191.0 ps), as before the stage; the worst hold path at FF runs from
``g_margin[1].rec_data_hold[17]`` into ``g_margin[1].rec_relay_data[17]`` (-16.1 ps).

=========================  ===========  ==========  ==========  =========
database                    setup, SS    hold, FF    hold, SS    slew pins
=========================  ===========  ==========  ==========  =========
run 14, ECO (streamed)      -184.5       -107.4      -136.0      254
run 15, repair              -1,399.6     -19.6       -9.2        3,036
run 16, repair              -2,576.5     -16.5       -5.0        3,466
run 17, repair              -191.0       -16.1       -7.4        15
=========================  ===========  ==========  ==========  =========

Each row is the stage's log on the extracted SPEF of its own database: run 14's from the
stage's starting point in run 17, on the routed tile's models, with the slew pins of run 14's
ECO stage; run 15 on the clock-tree models; runs 16 and 17 on the routed tile's models. These
are the flow's figures; sign-off reads its own extraction.

Outcome
-------

- The top's final stage streams the repair database (``sfa_top_FINAL_SOURCE = 5_repair``). A first
  final stage on run 17 was stopped by the kernel's out-of-memory killer beside a sign-off run and
  CI; the second ran beside CI alone, in 23.6 minutes at 28.3 GB. It times with the clock-tree
  models that every stage but the repair reads, and gives setup -221.2 ps at SS and hold
  -39.1 ps at FF (TNS -148.5 ps) there; the clock-tree models let the tiles capture their inputs
  later, which costs hold on the top's paths into the tiles.
- Hold at FF is 16.1 ps short, on links between a merge margin's registers and its relays. The
  repair met it on its estimate (+6.0 ps), so the routed wires of the split nets differ from
  that estimate by up to 22 ps.
- Setup is where the route left it: the tile outputs into the top's registers of review finding
  D2, which buffers cannot mend.
- The detailed router still starts over the whole die, but runs in 66 minutes on 12 threads.
- Sign-off's structure (7 of 7 items), equiv (6 of 6) and rtl (6 of 6) pass on run 17's final
  database (``signoff run signoff/sfa_top.toml --only structure,equiv,rtl``), and so do
  ``make check-scan-sfa_top`` (9 of 9 chains) and the top's sessions of ``make check-clocks``
  (the tiles' clock pins 13.4 to 23.4 ps from the registers' mean at SS, 17.4 to 26.0 ps at FF,
  against 30 ps; the port registers up to 165.0 ps away, reported). Sign-off's other checks and
  ``make check-flat-timing`` have not run on it.
