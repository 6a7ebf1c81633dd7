Shift-mode scan enable hold on the routed tile (tile run 13, top run 18)
=========================================================================

Tile run 12 missed shift-mode hold from ``scan_en`` at sign-off by 6.3 ps at SS, 4.1 ps at TT and
4.2 ps at FF, at SE pins on the port buffer (record "Feeder busy bits and shift-mode scan
enable"). Tile run 13 is run 12's routed database (the same build folder, every stage up to the
route unchanged) with a new ECO stage; the GDS is streamed from its ECO database as before.

Repair stage with the scan enable step alone
--------------------------------------------

The repair stage was first cut down, for the tile, to its ``scan_en`` step (slew and hold already
pass sign-off on run 12). It placed six ``BUFx2_ASAP7_75t_R`` and routed 11 nets again::

    repair: before the scan enable repair: scan_en hold -14.4 ps at FF, -21.5 ps at SS
    repair: after the scan enable repair: scan_en hold 12.4 ps at FF, 47.3 ps at SS
    repair: 6 new cells, 0 resized: BUFx2_ASAP7_75t_R 6
    repair: 11 nets to route again

The detailed router still worked over the whole block, 23 minutes an iteration on 12 threads at
up to 30.6 GB, and hardly converged::

    iteration 0    777 violations
    iteration 1    759 violations   (metal spacing: 236 on M1, 518 on M2; 5 rechecks)
    iteration 2    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/hold_r\[4\]$_DFF_P_/SE does not have access point

It is the same pin as in run 12's attempt, with other new cells: the SE pin hangs on a
``scan_en`` net that the repair changed. The stage's retry destroyed the wires of that cell's
nets and routed again; its iteration 0 ended with 1,557 violations, and the stage was stopped in
iteration 1, after 80 minutes in all, to leave the machine to the top's route. The change to the
repair stage was not kept.

A weaker port buffer
--------------------

Every failing pin hangs on ``port_buffer_scan_en`` (``BUFx4_ASAP7_75t_R``, 19 loads, 21.3 fF),
or behind it. ``BUFx2`` and ``BUFx3`` share ``BUFx4``'s input pin and the near part of its
output bar, where the routed vias land (``make check-eco-vias``: one via on A at (66.033,
0.621) um, one on Y at (66.141, 0.765) um). OpenSTA on run 12's ECO database and SPEF with the
shift SDC, the flow's view (sign-off read the BUFx4 case 15.3 ps better at SS and 10.2 ps at FF)::

    port buffer   delay at SS   hold from scan_en, SS   FF
    BUFx4         60.87 ps      -21.54 ps               -14.39 ps
    BUFx3         53.36 ps      -28.77 ps               -17.19 ps
    BUFx2         70.98 ps      -10.65 ps                -7.94 ps

BUFx3 drives the net faster than BUFx4, so delay does not fall with size. The ECO stage now frees
``scan_en`` after its threshold swaps, gives its paths ten cycles of setup as the shift period
does, and tries BUFx3 and BUFx2 in the port buffer's place (flow/eco.tcl, flow/scan_enable_eco.tcl).
A size is tried only if every via that lands on the old pins lands on the new ones, and kept only
with no new slew or capacitance miss and setup from the port met: the largest size that meets a
margin of 3 ps, else the one that gains the most hold::

    eco: scan_en hold -21.5 ps, setup 7303.9 ps (worse corner)
    eco: port_buffer_scan_en as BUFx3_ASAP7_75t_R: scan_en hold -28.8 ps, setup 7305.3 ps, 0 slew and capacitance misses (0 before)
    eco: port_buffer_scan_en as BUFx2_ASAP7_75t_R: scan_en hold -10.7 ps, setup 7269.8 ps, 0 slew and capacitance misses (0 before)
    eco: scan_en hold -10.7 ps, setup 7269.8 ps after the port buffers
    eco: 24 cells swapped in all

No wire changes. The two sites that BUFx2 leaves free are filled by the final stage.
``make check-eco-vias`` runs the via rule on run 12's routed database: BUFx2 and BUFx3 keep both
vias, BUFx4f (its input pin's lower bar moves) and HB2xp67 (its output bar starts past the via)
lose one, and the bench passes. With the rule made to accept every point, the same bench fails
(BUFx4f and HB2xp67 reported as keeping the vias).

Sign-off
--------

``signoff run signoff/sfa_tile.toml --only slack`` on the new GDS (485 s) passed every timing
item and failed only on the pending row, which no longer had a miss under it::

    hold/shift/SS  +0.004625 ns, scan_en to g_lane[8].u_lane/ir_acc[14]$_DFF_P_/SE
    hold/shift/TT  +0.006499 ns, same pin
    hold/shift/FF  +0.00226 ns, same pin
    fail pending/hold/shift/*: nothing fails under the pending row sfa_tile:slack:hold/shift/*: remove the row

The row was removed, and a whole run (``signoff run signoff/sfa_tile.toml --record``) followed:

48.3 minutes on 8 jobs, beside the top's route stage, whose detailed router the kernel killed for memory during it (below)::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks, sdc, constrained, exceptions, crossings, corners, parasitics
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing, grid, ir, power, placement, structure, equiv, gatesim, rtl
    PASS  bench, coverage, mutants, design, lock, size, goals
    figures: setup_slack_ns=0.006729 hold_slack_ns=0.00226 timed_endpoints=46037 power_mw=13.935 cell_area_um2=10640.5
    SIGNOFF PASS sfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its figures. The picture of the GDS's routing layers (``make
picture-sfa_tile``) is byte-identical to run 11's and run 12's.

Top run 18
----------

The top's route stage started from run 18's clock-tree database. Its global part (50 minutes)
ended with no overflow::

    5_global: slow corner setup WNS -603.8 ps, TNS -38524.3 ps
    5_global: fast corner hold WNS -207.5 ps, TNS -61133.9 ps
    5_global: slow corner clock clk, 6185 registers, insertion 1227.0 ps (865.4 to 1587.8), spread 722.4 ps

Its detailed route ran beside the tile's whole sign-off run, and the kernel killed it at 34.3 GB
in iteration 0 (60%, 18,196 violations, 39 minutes in). The stage was started again alone.

Alone but for the project's CI at the lowest priority, its detailed route left 14,826 violations
after iteration 0 (run 14: 13,912), in 77 minutes (run 14: 41.9; paused for three of them while the CI ran a tile sign-off step beside it), and stood at 8,531 at 40% of
iteration 1 when this record was written. It did not end in the session, and the stage's
database was not written; the ECO stage's port buffer step, the repair and final stages and a
sign-off run of the top are still to come.

The top's shift-mode hold of -265.0 ps at FF after the tree (record "Feeder busy bits and
shift-mode scan enable") was traced on the clock-tree database: its worst paths are the merge
margins' D inputs (``u_merge/g_margin[5].rec_data_hold[10]/D`` from the margin's ``grant``
register, clocked 797 ps against 1,115 ps behind the record clock gate), the same paths and the
same figure as in functional mode with that script, since shift mode no longer holds ``scan_en``
and so times the D inputs too. That script took the platform's clock wire RC; the tree stage's
own report reads -109.4 ps. They are the hold misses of finding D19 and the top's clock tree,
not a shift-mode fault.

Not run
-------

- The top's ECO, repair and final stages of run 18 and a top sign-off run.
- ``make check-flat-timing``, ``make check-clocks`` and the hand-off on tile run 13 (the first two
  need a top of the same RTL with its final stage).

``make check-scan-sfa_tile`` on run 13's final netlist passes: four chains of 2,257 and 2,258
stages, traced and flushed in Icarus (2,514 shift cycles, 325 s).
