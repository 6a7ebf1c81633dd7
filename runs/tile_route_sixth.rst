Tile routing, sixth attempt (run 11)
====================================

The whole sign-off run of tile run 10 with its ECO stage (record "Tile routing, fifth attempt")
left two checks open:

- electrical: 36 pins over the 0.32 ns slew limit at SS, and 20 at TT and FF. The 20 hang on one
  net, the TIELOx1 of ``u_loader/u_table``, which drove 39 inputs (synthesis maps constants with
  ``hilomap -singleton``, one tie cell per module). Most of the other 16 are scan inputs and
  register-file storage outputs whose routed slew came out over the limit after a clean repair on
  the global routes (154 pins at SS before the ECO's swaps).
- clocks: 60.5 ps of slew at TT against 60 ps on ``u_loader/g_fill[1].u_fill/write_data[9]/CLK``.
  The builder had left the four leaf buffers under the loader's second write-clock gate beside
  the gate, 44 to 47 um outside the box of their registers (on the database of run 10), so one
  leaf wire ran 70 um.

Changes
-------

- flow/place.tcl: after setup repair, ``repair_tie_fanout -separation 0`` for TIELOx1 and TIEHIx1
  gives each load a tie cell of its own (76 TIELO and 5 TIEHI inserted), legalized with the
  repair's cells.
- flow/route.tcl: the slew and capacitance repair on global routes runs with
  ``-slew_margin 15``, so it aims 15% under the limit (141 slew violations found there, against
  37 without the margin in run 10).
- flow/cts.tcl (``move_far_leaf_buffers``): a leaf buffer that stands more than 10 um outside
  the box of its registers moves to their centroid, into their fence if they share one, before
  legalization. Six moved, the four of the write-clock gate (18.5 to 42.7 um off) and two of the
  pixel sums' gate (11.1 and 15.2 um).

The build ran from the scan stage on (synthesis was up to date) with ``make -j3 final-sfa_tile
views-sfa_tile final-sfa_top``, the top's stages beside it, and for the first 30 minutes of its
route a local CI run on 8 threads.

Results
-------

Clock tree: 2,498 hold buffers (2,507 in run 10), setup +2.1 ps at SS, hold +14.9 ps at FF,
insertion 329.4 ps at SS (305.7 to 376.3 ps). Global route without overflow: setup -31.1 ps and
hold -20.6 ps before repair, -11.5 ps and +9.7 ps after it (240 hold buffers). Detailed routing
on 12 threads::

    iteration          0      1      2     3     4     5     6     7     8
    violations    24,411  3,939  2,485   225    50     5     4     4     0
    elapsed (min)   15.4   19.3   13.9   7.1   3.0   3.1   0.9   0.6   3.1

The route stage took 80.8 min (66.0 min in run 10, which ran with less beside it), peak 28.4 GB.
Routed and extracted::

    5_route: slow corner setup WNS 6.7 ps, TNS 0.0 ps
    5_route: fast corner hold WNS 0.1 ps, TNS 0.0 ps

The ECO stage found 6 pins over the slew limit at SS (154 in run 10) and swapped their 3 drivers
to LVT, then 20 hold cells to RVT::

    eco: 3 slew drivers swapped to LVT, pins over the slew limit from 6 to 0
    eco: pass 1, 20 cells swapped to RVT, hold 3.1 ps at FF, setup 6.7 ps at SS
    5_eco: slow corner setup WNS 6.7 ps, TNS 0.0 ps
    5_eco: fast corner hold WNS 3.1 ps, TNS 0.0 ps

Stage times (``python3 flow/stage_times.py build/flow/sfa_tile``, synthesis from the run
before)::

    1_scan 0.2 m   2_floorplan 0.3 m   2_pdn 1.3 m   3_global 5.6 m   3_place 3.3 m
    4_cts 5.3 m   5_route 80.8 m (28.4 GB)   5_eco 2.2 m   6_final 4.6 m   views 1.9 m

Sign-off
--------

``signoff run signoff/sfa_tile.toml -j 4 --out build/signoff/sfa_tile --record`` on the final
database (58 min, beside the top's route stage), with the pending rows of electrical and clocks
removed first::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst slew at SS is now 0.3175 ns at a register-file read-port input (limit 0.32 ns), the
worst clock-pin slew at TT 48.1 ps (``u_pixel_sums/pixel_2[5]``), port skew 43.6 ps at SS
(limit 50 ps). Mutants: 90% of all (27 of 30) and 80% of control (16 of 20) caught, the same
seven survivors as before. ``make check-scan-sfa_tile`` passes (4 of 4 chains, 2,257 and 2,258
stages) and ``make check-vt`` gives 77,343 cells, LVT 36.69%, SLVT 0.

=======================================================  ============  ============
figure                                                   run 10        run 11
=======================================================  ============  ============
slew pins at SS before the ECO (flow)                    154           6
slew pins at SS, TT, FF (sign-off)                       36, 20, 20    0, 0, 0
worst clock-pin slew at TT (sign-off)                    60.5 ps       48.1 ps
port skew at SS (sign-off)                               48.8 ps       43.6 ps
setup at SS (sign-off)                                   +9.2 ps       +6.7 ps
hold at FF (sign-off)                                    +6.3 ps       +6.2 ps
cell area (sign-off)                                     10,604.6 um2  10,640.6 um2
power (sign-off)                                         13.9 mW       13.9 mW
route stage                                              66.0 min      80.8 min
sign-off verdict                                         FAIL          PASS
=======================================================  ============  ============
