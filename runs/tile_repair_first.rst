Feeder busy bits and shift-mode scan enable (tile run 12, top run 18)
=====================================================================

Two faults were mended together. For one ``clk`` cycle after the last beat of a window or a
subfield, the busy vector named the next queued tile instead of the one just written, and STATUS
could read it (commit 319be2d, with the failing test ``+test=status_edge``). Both levels' SDC held
``scan_en`` by case analysis in both modes, so OpenSTA timed no path from it. Shift mode now leaves
it free, with the tester's 4,000 ps at the top and 4,600 ps at the tile (commits 483f23f and
286e4e6). Both levels were built again from an empty build folder on a new machine.

Changes
-------

- ``rtl/sfa_feeder*.sv``: the cycle after a stream's last beat counts as busy for the stream's
  ``done_tile``, not for the queue head.
- ``constraints/*_shift.sdc``: no case analysis on ``scan_en``. At the top its paths into the
  ``hclk`` flops of chain 8 are bounded to one shift period, since they cross the clocks.
- ``flow/repair.tcl``: after the hold repair, the port is freed, its paths get ten cycles of setup
  as the shift period gives them, and hold is repaired once more. A detailed route that stops on
  a pin without an access point (DRT-1231) destroys the wires of that pin's cell and starts
  again.

Tile run 12
-----------

Every stage up to the ECO stage repeated run 11 exactly (fixed thread counts): 2,498 hold buffers
at the tree with setup +2.1 ps and hold +14.9 ps, detailed-route violations 24,411, 3,939 and so on
down to 0, and after the ECO stage setup +6.7 ps at SS and hold +3.1 ps at FF.

On the clock-tree database with placement estimates, shift mode missed hold from ``scan_en`` by
40.8 ps at FF (setup +3,486.4 ps). The SE pins on the port buffer and on the first buffers of the
chain that placement's ``repair_design`` builds see 30 to 40 ps of wire and buffer, against
clock pins up to 66 ps later than the mean arrival that the port budget counts from::

    scan_en (in)                       202.98
    port_buffer_scan_en/Y               232.32   (BUFx4, 19 loads)
    u_gather/slices[0][416]/SE         238.13   required 278.92, slack -40.80

The repair stage on the routed ECO database::

    repair: after the slew repair (1.8 min): hold 3.1 ps at FF, 20.5 ps at SS, setup 6.7 ps at SS
    repair: after the hold repair, new nets estimated (2.0 min): hold 6.2 ps at FF, 20.5 ps at SS, setup 6.7 ps at SS
    repair: before the scan enable repair: scan_en hold -14.4 ps at FF, -21.5 ps at SS
    repair: after the scan enable repair: scan_en hold 7.6 ps at FF, 45.8 ps at SS
    repair: 17 new cells, 0 resized: BUFx12_ASAP7_75t_R 8 BUFx10_ASAP7_75t_R 2 BUFx6f_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 6

Its detailed route stopped after 45 minutes, in the third iteration with 825 violations left
(1,324 after the first), on a pin whose access the new cells took::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/hold_r\[4\]$_DFF_P_/SE does not have access point

The repair stage had been made the tile's final source for this run, and was set back to the ECO
database, which is what the tile streams and signs off here. Run 12's GDS therefore misses hold
from ``scan_en`` in shift by 14.4 ps at FF, and the stage's new retry on DRT-1231 ran once more
on the tile as a test, outside the sign-off (below).

A whole sign-off run of the streamed ECO database (``signoff run signoff/sfa_tile.toml --record``,
41.5 minutes) fails slack alone, on the hold that the repair stage was to mend::

    FAIL  slack        27 of 30 items passed
          fail hold/shift/SS: -0.00626 ns, scan_en to g_lane[8].u_lane/ir_acc[14]$_DFF_P_/SE; 1 of 27405 endpoints miss
          fail hold/shift/TT: -0.004072 ns, scan_en to g_lane[8].u_lane/ir_acc[14]$_DFF_P_/SE; 1 of 27405 endpoints miss
          fail hold/shift/FF: -0.004188 ns, scan_en to g_lane[8].u_lane/ir_acc[14]$_DFF_P_/SE; 2 of 27405 endpoints miss
    SIGNOFF FAIL sfa_tile (not signed off): 26 passed; failed: slack

The SE pin hangs on the port buffer, 12 ps from its input, and its clock arrives 32 ps after the
registers' mean that the port budget counts from. Sign-off reads less of a miss than the flow's
estimate (-14.4 ps at FF). Every other check passes as on run 11, among them sdc, constrained,
exceptions and clocks with ``scan_en`` free in shift; the timed endpoints rise from 36,850 to
46,037, and setup stays +6.7 ps. The miss is listed in signoff/pending
(``sfa_tile:slack:hold/shift/*``), and a later ``--only slack`` run reads the check as open
(``OPEN  slack  27 of 30 items passed``); the whole run started before the row was written.

Stage times (``python3 flow/stage_times.py build/flow/sfa_tile``)::

    1_synth 4.1 m   1_scan 0.3 m   2_floorplan 0.4 m   2_pdn 1.4 m   3_global 7.7 m   3_place 5.4 m
    4_cts 6.0 m   5_route 159.0 m   5_eco 3.0 m   5_repair 64 m (stopped)   6_final 5.2 m

The route stage ran 2.0 times as long as in run 11, beside the top's placement and tree stages,
a bench and mutant run and a local CI run.

Top run 18
----------

Synthesized from the mended RTL in 20 s, then built from the scan stage to the clock tree with
the tile's clock-tree views. Placement and the tree match the earlier runs' misses in kind, not
in size, since the new netlist placed differently::

    3_place: slow corner setup WNS -490.1 ps, TNS -3707.2 ps      (run 12: -340.8 ps, TNS -894.8 ps)
    4_cts:   slow corner setup WNS -495.2 ps, TNS -27636.2 ps     (run 14: -351.1 ps)
    4_cts:   fast corner hold WNS -109.4 ps, TNS -43624.5 ps      (run 14: -92.8 ps)
    4_cts:   slow corner clock clk, 6185 registers, insertion 1161.1 ps (828.3 to 1320.2)

The worst paths after placement are ``ref_ready`` through its reset gate (D14) and scan links at
1 GHz that the restitch after the tree replaces; after the tree, ``slice_reset[7]`` into the
feeder's return stage (-439.3 ps), ``ref_ready`` (-428.8 ps) and tile 5 into its reference SRAM
(-417.8 ps).

Shift mode on the clock-tree database (placement estimates, the committed shift SDC)::

    scan_en setup, into hclk flops (one shift period)   +909.8 ps
    scan_en setup, into clk flops and clock gates       +1,318.5 ps
    scan_en hold at FF                                  -27.6 ps   u_feeder/sf_data_reg[63]/SE
    scan_en hold at SS                                  -80.8 ps
    any hold in shift at FF                             -265.0 ps

Before the bound on the ``hclk`` paths the same database missed setup by 8,090.2 ps there, under
the crossings' 1,000 ps bound. The route, ECO, repair and final stages of run 18 were not run.

Not run or not finished
-----------------------

- Top run 18 after the clock tree: no route, no repair stage (so no ``scan_en`` hold repair at the
  top), no GDS and no sign-off run.
- The tile's repair stage with the DRT-1231 retry: started again on the ECO database after the tile's sign-off run
  had begun, and stopped after 15 minutes, in its first detailed-route iteration, to leave the
  machine to that run. Whether the retry clears DRT-1231 is not known.
- ``make check-flat-timing``, ``make check-clocks``, ``make check-scan`` and the hand-off were not
  run on run 12 or run 18. The flat check no longer sets the clock gates' test enables to a rising
  value, and has not run since.
- The top's shift hold of -265.0 ps was not traced to its paths.
