Top hold repair on the global routes (tile run 15, top run 20)
==============================================================

From an empty build folder the top did not reach its GDS and sign-off in one session: top run 19
took about 70 minutes to the tree beside the tile's route, 124.4 minutes of route stage, then
82.8 minutes of repair stage, whose detailed router worked over the whole die again for the
14,768 nets that the hold buffers changed, and the final stage (48 minutes on run 14) did not
fit (record "Scan enable into the hclk domain"). Both runs here were built from an empty folder
on a new machine of the same kind (15 cores, 47 GB) by ``make -k -j3 final-sfa_top``.

Flow change
-----------

The top's route stage now repairs hold on the global routes, after the slew repair and the
margin taps and ahead of its one detailed route (flow/route_hold.tcl). The repair is the repair
stage's: a margin of 6 ps at both corners with setup guarded by 5 ps, then once more with
``scan_en`` free as shift mode times it; the new cells join their loads' fence and are legalized
with every old cell held in place (flow/hold_repair.tcl, shared with the repair stage). The route
and ECO stages time the tiles on the routed tile's models, as the repair stage did
(flow/routed_views.tcl), so the top's route now waits for the tile's final stage. The final
stage streams the ECO database, as at the tile, and writes the GDS beside its timing report. The
repair stage stays in the tree (``make repair-sfa_top``) and is not part of the build; top run 19
ran it at commit 5759628.

Two first versions failed on the top and were stopped:

- With the global routes' own estimate as the repair's parasitics, the resizer routed each new
  net globally as it went. After 20 minutes the repair had printed no iteration past the first;
  the stage was stopped.
- The global routes' estimate is now written to a SPEF (``estimate_parasitics -global_routing
  -spef_file``) and read over placement estimates, as the repair stage reads the extracted SPEF,
  so that new nets are estimated from their pins. With the incremental global route started
  after the repair, the first cell that the fence step moved crashed the router
  (``grt::GlobalRouter::addDirtyNet``, signal 11), on a copy of the tile's clock-tree database.
  It now starts ahead of the repair, as in the repair stage. On that copy the step then took hold
  at FF from -21.4 to +6.4 ps and ``scan_en`` hold from -17.9 to +15.2 ps (133 cells).

Tile run 15
-----------

The tile's inputs did not change; its route stage reads the new hook only at a level with
hardened blocks. It routed with no violation (setup +6.7 ps at SS, hold +3.1 ps at FF after the
ECO stage), and ``make picture-sfa_tile`` gives a PNG byte-identical to runs/sfa_tile_final.png.
A whole sign-off run (``signoff run signoff/sfa_tile.toml -j 8``, 22 minutes beside the top's
global route) reads::

    SIGNOFF PASS sfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=13.935 period_ns=1 setup_slack_ns=0.006729 hold_slack_ns=0.00226 timed_endpoints=46037

the figures of run 13 (runs/signoff.csv). Stage times: 76.5 minutes from synthesis to the views
of the routed tile.

Top run 20
----------

Placement and the tree repeat runs 18 and 19: setup -490.1 ps at SS placed, -495.2 ps after the
tree, hold -109.4 ps at FF. Stage times (``python3 flow/stage_times.py build/flow/sfa_top``)::

    1_synth 0.2 m   1_scan 0.1 m   2_floorplan 1.1 m   2_pdn 10.8 m (8.2 GB)   3_global 24.3 m
    3_place 15.5 m   4_cts 4.5 m   5_route 98.7 m (36.6 GB)   5_eco 1.1 m

The global route leaves no overflow. On the routed tile's models it reads setup -503.7 ps at SS
and hold -191.6 ps at FF, and -501.5 ps after the slew repair (1,132 buffers, 99 cells resized).
The hold step::

    route: before the hold repair: hold -191.6 ps at FF, -221.9 ps at SS, setup -501.5 ps at SS (TNS -42404.8 ps), 75778 instances
    route: global routes' parasitics read over placement estimates: hold -191.2 ps at FF, -220.1 ps at SS, setup -497.9 ps at SS (TNS -40563.3 ps), 75778 instances
    route: after the hold repair: hold -137.2 ps at FF, -139.4 ps at SS, setup -458.6 ps at SS (TNS -42155.2 ps), 84976 instances
    route: before the scan enable repair: scan_en hold -51.7 ps at FF, -117.2 ps at SS
    route: after the scan enable repair: scan_en hold 9.8 ps at FF, 38.4 ps at SS
    route: 7465 new cells joined their loads' fence
    route: hold buffers placed and routed globally: hold -0.2 ps at FF, -17.7 ps at SS, setup -500.9 ps at SS (TNS -49815.2 ps), 87224 instances

The first repair stopped with RSZ-0064 at -139.4 ps; the second, with ``scan_en`` free, went on
over every hold endpoint and reached -17.3 ps in its own estimate. The step added 11,446 cells
(instances 75,778 to 87,224), and legalization moved no old cell (largest move of a new cell
32.8 um).

The detailed router reached no violation in five iterations (16,060, 1,633, 1,177, 14, 0); the
stage took 98.7 minutes on 12 threads at up to 36.6 GB, against 124.4 + 82.8 minutes of route and
repair stages on run 19. Routed and extracted::

    5_route: slow corner setup WNS -454.5 ps, TNS -56473.3 ps
    5_route: fast corner hold WNS -32.0 ps, TNS -4196.6 ps
    5_route: slow corner clock clk, 6185 registers, insertion 1176.4 ps (816.1 to 1425.6), spread 609.5 ps

ECO stage: 140 slew drivers to LVT (pins over the slew limit at SS from 290 to 242), 38 hold
cells to RVT over three passes without a change in the worst hold (-32.0 ps at FF), and
``scan_en`` hold +17.4 ps at the worse corner; setup -454.5 ps at SS (TNS -56,433.6 ps). Against
run 19 after its repair stage: setup 45 ps better, hold 0.9 ps worse at FF, and 242 slew pins at
SS where the repair stage's slew repair on the routed database left 15 (run 17); the route stage
repairs slew on the global routes only, 15% under the limit.

Final stage: 22.5 minutes at up to 27.0 GB (run 14: 47.6); of these, the fill took 2.1 minutes,
the placement and power grid checks 17.7, and the GDS stream (699 MB, beside the timing report)
1.4. It reads setup -454.5 ps at SS (TNS -57,209.6 ps) and hold -32.0 ps at FF (TNS -3,835.0 ps).
The picture (``make picture-sfa_top``) is runs/sfa_top_final.png.

``make check-scan-sfa_top`` on run 20's final netlists traces and flushes all nine chains (9,618 to
10,072 stages on ``clk`` through the tiles, 196 on ``hclk``; 10,328 shift cycles; 4.4 minutes)::

    chain 0 on clk: traced 10072 non-inverting, measured 10072 non-inverting, PASS
    chain 8 on hclk: traced 196 non-inverting, measured 196 non-inverting, PASS
    check-scan-sfa_top PASS

Sign-off, single-check runs
---------------------------

No whole sign-off run of the top fitted in the session. Three ``--only`` runs on 4 jobs each
(``signoff run signoff/sfa_top.toml --only ... -j 4 --out build/signoff/top_...``) ran side by
side on run 20's final database, from 02:27:

- lock, size, structure, equiv, rtl and levels pass (levels reads tile run 15's SIGNOFF PASS);
  crossings failed 9 of 10 items in ``shift``, where the three reset crossings had entries for
  ``func`` only (4 crossings with no entry). With entries for ``shift`` and their reasons
  (signoff/sfa_top.toml) ``--only crossings`` passes 13 of 13.
- corners and parasitics pass. slack fails 12 of 42 items and electrical 6 of 13::

    fail setup/func/SS: -0.45447 ns, u_merge/g_margin[4].px_data_hold[2]$_DFF_P_/QN to u_merge/g_margin[4].px_relay_data[2]$_DFF_P_/D; 687 of 19235 endpoints miss, by 56.17 ns in all
    fail output_setup/func/SS: -0.11887 ns, u_feeder/u_ref/ready$_SDFF_PN0_/QN to ref_ready; 2 of 230 endpoints miss
    fail hold/func/SS: -0.041672 ns, ref_data[167] to u_feeder/ref_data_reg[167]$_DFF_P_/D; 70 of 19238 endpoints miss
    fail pulse_width/func/SS: -0.029318 ns, u_merge/g_margin[1].px_data_hold[14]$_DFF_P_/CLK; 5 of 6357 endpoints miss
    fail setup/func/TT: -0.22174 ns (57 endpoints); setup/func/FF: -0.079139 ns (7 endpoints)
    fail hold/func/FF: -0.027869 ns, u_feeder/job_id[37]$_DFF_P_/QN to u_merge/g_margin[6].px_data_hold[95]$_DFF_P_/SI; 196 of 19238 endpoints miss
    fail hold/shift/SS, TT, FF: as func (-41.7, -23.2 and -27.9 ps)
    fail slew/func/SS: 242 pins over; worst wire45198/A 0.5042 ns (at most 0.32)

  Setup in ``shift`` passes at every corner. The worst hold paths that sign-off lists in ``shift``
  (build/signoff/top_timing/timing/shift/CORNER/hold.rpt) include none from ``scan_en``; its own
  figure there was not read. Sign-off's hold at SS (-41.7 ps, an input port into the feeder's
  reference register) is worse than the flow's (-17.7 ps on the global routes); the flow's
  routed figure at SS was not printed.
- constrained and sdc pass. clocks fails 2 of 16 items: the clock slew at TT reaches 423.1 ps
  (at most 60 ps) at ``u_merge/g_margin[1].px_data_hold[14]$_DFF_P_/CLK``, 254 of 6,357 clock
  pins over, in both modes (the merge margins' long leaf nets, D19). exceptions fails 1 of 3
  items::

    fail paths: 2 of 19 exceptions match no path in any mode: set_max_delay at constraints/sfa_top_shift.sdc:91, set_max_delay at constraints/sfa_top_shift.sdc:92

  These are the bounds of the ``scan_en`` launch against the other clock in ``shift``. The same
  item fails on an ``--early`` run on the synthesized top on this machine, while the CI's
  ``--early`` run listed the check with two items and passed; the cause was not traced. The
  timing run took 50 minutes.
- placement, grid and power pass. The kernel's out-of-memory killer then stopped that run
  (its Python process at 31 GB, beside the timing run), so macros, routing and ir were not
  judged.

What these runs did not reach is listed in the README and signoff/pending: drc, lvs, gatesim,
macros, routing and ir were not run to the end on run 20, and a whole run has not been made.
