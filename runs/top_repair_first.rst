Top repair on the routed database, first attempt (run 15)
==========================================================

Run 14 (record "Top routing, seventh attempt") routed the top with no violation, and its ECO
stage's threshold swaps left 254 pins over the slew limit at SS and hold at -107.4 ps at FF
(-136.0 ps at SS) on 1,790 endpoints. The top had no hold repair: at the tree it cost setup or
moved the tree's cells (four recorded probes). Run 15 adds a stage after the ECO stage,
flow/repair.tcl (``make repair-sfa_top``), that buffers the rest on the routed database and routes
only what it changes; the top's final stage streams its database (mk/flow.mk,
``sfa_top_FINAL_SOURCE = 5_repair`` at commit 391044c). It starts from run 14's ECO database;
nothing before it ran again. Run 15 met hold but lost setup by more than a nanosecond, so no level
streams the stage's database: the top's final source is the ECO database again, and the GDS,
final netlist and SPEF stay run 14's.

What was missing
----------------

On the ECO database of run 14, with its extracted parasitics (``5_repair_before``)::

    5_repair_before: slow corner setup WNS -214.6 ps, TNS -18432.7 ps
    5_repair_before: fast corner hold WNS -107.4 ps, TNS -27093.5 ps
    RSZ-0046 Found 1790 endpoints with hold violations.

The worst hold paths are the scan links between neighbouring merge margins
(``g_margin[5].px_data_hold[31]`` into ``g_margin[4].px_relay_data[20]/SI``, -136.0 ps at SS and
-107.4 ps at FF), the feeder's reference address stage (``u_ref/write_address[6]`` into
``ref_address[22]``, -98.2 ps at FF), the reference data inputs into the feeder's input registers
(-88.9 ps at SS) and other links from one margin's registers into the next margin's relays
(-93.6 ps at FF), as sign-off's slack check on run 14 lists them. The slew misses are two-pin
nets of 160 to 200 um, read on the same database::

    u_merge/_08866_/D   net margin_tap_4669_net  184.6 um  from margin_tap_4669 (BUFx4f)
    margin_tap_1083/A   net margin_tap_1083_net  174.7 um  from u_feeder/_4721_ (INVx4)
    u_merge/_08908_/C   net margin_tap_4496_net  199.2 um  from margin_tap_4496 (BUFx4f)
    margin_tap_2622/A   net margin_tap_2622_net  161.6 um  from u_feeder/_4666_ (INVx3)

The stage
---------

1. ``global_route -start_incremental`` ahead of every edit, so that the global router sees which
   nets change.
2. Slew and capacitance repair (``repair_design``, 5% under the limit, once more without the
   scan-enable case analysis), then hold repair to 6 ps at both corners with 5 ps of setup
   margin and at most 15% more cells.
3. Every old cell LOCKED through legalization, so that only new and resized cells move. A new
   cell whose loads all lie in one fence joins that fence when it stands within 20 um of it,
   repeated along chains of new cells; the others join the fence they stand in.
4. The wires of every net that a new or resized cell touches are destroyed, the incremental
   global route ends, and the detailed router routes.
5. Extraction and the stage's timing report on the extracted parasitics.

Probes of the stage, from a copy of its script, first failed in legalization (DPL-0036: 271 cells
with the hold repair alone, 566 with the slew repair ahead of it): the hold buffers between the
stream input ports (``ref_data``, ``sf_data``) and their port buffers stood outside the core
(x = 0.39 um, the core starts at 0.54 um), and those before the merge's registers stood just west
of the merge's fence (x = 800.0 to 800.2 um, the fence starts at 800.33 um). Neither joined a
fence, and a cell outside the fences found no site within 40 um, since the feeder's fence takes
the whole west edge and the tiles and SRAMs the middle. Freeing the combinational cells for
legalization did not help (566 failures again). With the loads' fence rule, 3 of 6,996 new cells
found no site within 40 um, and a second pass placed them, up to 85.5 um away.

A later probe ran the detailed router beside an ``--only`` sign-off run of run 14 (grid,
placement, power, macros, routing, IR drop and clocks; a sign-off process of 17.7 GB and a
5.6 GB timing session) and two other probes. The kernel's out-of-memory killer stopped the sign-off
process and then the router, at 28.8 GB of its own. The sign-off run had passed the grid (7 of 7
items), placement (4 of 4), power (4 of 4) and macros (15 of 15); routing, IR drop and clocks did
not finish. A second ``--only`` run of routing, IR drop and clocks on run 14, alone on the
machine, had not finished after 62 minutes and was stopped at the end of the session. The stage
therefore runs alone, under the flow's route lock.

Run 15
------

``make repair-sfa_top`` on 8 threads::

    repair: after the slew repair (0.8 min): hold -107.4 ps at FF, -136.0 ps at SS, setup -214.6 ps at SS (TNS -16200.1 ps), 74874 instances
    repair: after the hold repair, new nets estimated (1.4 min): hold 6.0 ps at FF, 6.1 ps at SS, setup -214.6 ps at SS (TNS -16261.0 ps), 81376 instances
    repair: 6992 new cells, 4 resized: BUFx2_ASAP7_75t_R 6505, BUFx2_ASAP7_75t_L 487, INVx3_ASAP7_75t_R 2, INVx2_ASAP7_75t_L 1, SDFHx2_ASAP7_75t_R 1
    repair: 3657 new cells joined their loads' fence
    repair: placed (3.2 min)
    repair: 11139 nets to route again
    repair: global route (4.7 min)

The slew repair took the pins over the limit at SS from 254 to 21 on its estimate (two of them the
clock pins of D19's margin 5). The incremental global route
printed no message (no overflow, no rule taken off a clock net) and left every net but the 11,139
whose wires were destroyed with its wires. The detailed
router, though, worked through the whole die again, with the old wires in place::

    iteration          0      1      2     3     4     5     6     7
    violations    41,228  1,594  1,071    31     7     7     3     0
    elapsed (min)   65.7   71.5   11.4   7.1   1.5   0.4   1.6   0.1

    run 14, first route on 12 threads: 13,912 after iteration 0 (41.9 min), 1,600 after iteration 1

Its first iteration had 17% more wire than run 14's (2,954,272 against 2,527,718 um) and 28% more
vias; half of its violations were shorts and end-of-line keep-outs on M2 and M3.
0 violations after 8 iterations, in 159.2 minutes; the stage took 2 h 49 min at a peak of 41.3 GB.
Extracted::

    repair: routed and extracted (167.5 min): hold -19.6 ps at FF, -9.2 ps at SS, setup -1399.6 ps at SS (TNS -346151.7 ps), 81376 instances
    5_repair: slow corner clock clk, 6185 registers, insertion 1099.4 ps (803.3 to 1260.8), spread 457.4 ps

    pins over the slew limit at SS: 3,036 (254 before the stage), worst 1.220 ns at u_merge/hold61565/A
    pins over the capacitance limit: 115

Hold is nearly met, at both corners, and the clock tree is as it was (insertion 1,099.4 ps against
1,098.8). Setup is not: 3,171 endpoints miss, the worst by 1,399.6 ps; the ten worst paths that the
stage's report lists are tile outputs into the merge margins' registers, such as tile 7's
``px_data[38]``::

    u_tile7/px_data[38] (sfa_tile)          56.98 fF   937 ps slew   1662.2 ps
    u_merge/hold62073/Y (BUFx2)                                      2061.3
    u_merge/hold58138/Y (BUFx2)             48.66 fF                 2208.3
    u_merge/_09084_/Y (AND3x1)              59.59 fF   980 ps slew   2697.3
    hold58139/Y (BUFx2)                     55.35 fF                 3189.2
    g_margin[7].px_data_hold[38]/D                                   3372.4   slack -1399.6 ps

The tile's pin stands at (799.2, 188.3) um, the AND gate at (800.7, 186.6) and the register at
(800.6, 185.2), all side by side, but the two hold buffers on the net between pin and gate stand at
(817.7, 11.6) and (811.4, 13.8), and the one before the register at (823.9, 2.2): 175 um south of
all three. Each net split by those buffers thus runs twice along the row.

Cause
-----

The repairs ran on a database whose parasitics came from the SPEF alone, with no estimate set up.
``repair_design`` warned of it (EST-0027, "no estimated parasitics. Using wire load models."), and
the kit's libraries have no wire-load model, so every net that a repair created or split counted
no wire at all. Buffers far from the nets that they split then cost nothing in the repair's view,
and its 5 ps of setup margin did not exist. The estimate after the repair (hold +6.0 ps, setup
-214.6 ps) and the extracted result (hold -19.6 ps, setup -1,399.6 ps) differ for that reason.
Legalization moved no cell more than 40 um in its first pass and 85.5 um in its second, by its
own report, so the buffers above seemed to stand far south already when the repair left them.
A later probe (record "Top repair on the routed database, second and third attempts") showed
that the repair puts such buffers beside their pins and that the legalizer moved them: new fence
members standing just outside the merge's fence were packed toward its south-west corner, and
the reported displacement did not count that move. The missing wire estimate was then not the
only cause, and likely not the main one.

Placement estimates under the SPEF
----------------------------------

flow/repair.tcl now sets up placement estimates ahead of the SPEF (``estimate_parasitics
-placement``, then ``read_spef`` for each corner), so that the nets that the repairs create or
split are estimated from their pins while every other net keeps its extracted parasitics. A probe
ran the stage so, from a copy of the script, up to legalization and without routing, and timed
the placed result with placement estimates under run 14's SPEF (the nets that a buffer split
keep their whole SPEF there, so the figures are estimates)::

    repair: after the hold repair, new nets estimated (1.0 min): hold 6.0 ps at FF, 6.1 ps at SS, setup -214.6 ps at SS (TNS -17086.6 ps), 79678 instances
    repair: 5294 new cells, 4 resized (BUFx2_ASAP7_75t_R 4799, BUFx12f 301, BUFx16f 130, others 64)
    placed: hold -51.6 ps at FF, -15.0 ps at SS, setup -214.6 ps at SS (TNS -18035.1 ps)
    pins over the slew limit at SS: 38

    hold buffers: 4,799 (run 15: 6,502); output nets over 50 um 1,241, worst 254.1 um, mean 45.8 um
                  (run 15: 1,300, 254.0 um, 36.6 um)

On that estimate setup stays where run 14 left it, the slew pins fall from 254 to 38, and hold at
FF from -107.4 to -51.6 ps; the slew repair now inserts larger buffers (301 BUFx12f and 130
BUFx16f) where run 15's were BUFx2. The hold buffers' nets
are no shorter, so how far the routed result follows the estimate is not known: that needs the
stage's 2 h 49 min again, which did not fit this session. No level streams the stage until then.
The detailed router's time stays: it worked over the whole die (159 minutes, 41.3 GB) for 11,139
changed nets.

Outcome
-------

- Top hold: -107.4 ps to -19.6 ps at FF and -136.0 to -9.2 ps at SS on the routed and extracted
  database, but with setup lost; not taken. Best figure that the flow streams: run 14, -107.4 ps.
- Top slew: 254 pins to 21 on the repair's estimate, and 3,036 once routed, from the hold buffers'
  long nets; not taken.
- The stage stays in the flow (``make repair-sfa_top``), with placement estimates under the SPEF
  since run 15, and no level's final stage reads it (mk/flow.mk).
