Top routing, sixth attempt (run 12)
===================================

Run 12 rebuilds the top on the views of tile run 11 (record "Tile routing, sixth attempt") with
the port-buffer fix of review finding D15 and two new changes. Its stages ran from the scan stage
on, in one ``make -j3 final-sfa_tile views-sfa_tile final-sfa_top`` with the tile's.

Changes
-------

- Scan order (flow/scan_order.tcl, finding D13). After the tree, the top's flops of the chains
  through tiles are shared out again, each to the chain of the nearest tile, and follow the
  tile's last scan output leaf by leaf, leaves by rising mean clock arrival at FF, in
  nearest-neighbour order on each leaf. The hclk chain keeps its flops. A probe on run 11's
  clock-tree database (placement parasitics) compared three orders::

      order                                  SI hold misses  worst (ps)  links (mm)  over 300 um  longest (um)
      nearest neighbour (run 11)                        873      -168.8        30.9           13         1,030
      leaf by leaf over the whole die                    24       -79.1       103.0           84           996
      leaf by leaf, nearest tile's chain                 29       -95.6        64.9           16           385

  Leaf order over the whole die left the fewest hold misses but 84 links over 300 um, which
  the functional mode times at 1 GHz (the scan flops' SI arcs have no condition on SE), so the
  flow takes the third. Windows of 10 to 50 ps instead of a strict order, and a nearest-neighbour
  walk bounded by the arrival step at both corners, left 94 to 568 misses.
- Half-stage output inverters (flow/half_stages.tcl, finding D16). The search for a moved stage
  register's output inverter goes through global placement's buffers: 841 inverters moved (823
  in run 11). In run 11, ``job_id[58]`` of half 3 ran from its register in the south margin
  256 um west to a margin tap, 140 um north to its inverter beside the feeder and back, and
  560 um east to tile 7 (-356.8 ps routed).
- From the tile's changes, placement gives every tie load a tie cell of its own, and the repair
  on global routes aims 15% under the slew limit.

Results
-------

Placement: 71,489 cells, 51.4% of the core; setup -340.8 ps at SS (TNS -894.8 ps), on
``ref_ready`` through its reset gate in the far corner (D14), then a scan link that the tree
stage stitches again; run 11 had -396.4 ps. Clock tree: the distribution is unchanged (group
means 1,036.8 to 1,131.4 ps at SS, registers 794.6 to 1,278.9 ps with the tile pins), and the
restitch moved 5,419 scan inputs and outputs::

    scan: ... top flops per chain 0: 1033, 1: 639, 2: 586, 3: 973, 4: 853, 5: 636, 6: 570, 7: 869, 8: 196
    4_cts_before_repair: fast corner hold WNS -171.7 ps, TNS -75281.2 ps
    4_cts: slow corner setup WNS -351.1 ps, TNS -10769.2 ps
    4_cts: fast corner hold WNS -92.8 ps, TNS -46448.2 ps

Global route without overflow; after the slew repair setup -297.5 ps and hold -93.4 ps (run 11:
-339.4 and -226.6 ps). Detailed routing on 12 threads::

    iteration          0      1      2     3     4     5     6     7
    violations    13,767  1,579  1,127    72     6     5     2     0
    elapsed (min)   47.7   46.5    6.8   3.4   1.3   0.2   0.1   0.2

0 violations after 8 iterations (run 11: 19), but the first two iterations took 47 minutes each
and the route stage 155.7 min (run 11: 97.4), at a peak of 35.9 GB. Iteration 0 ran beside the
tile's sign-off run and iteration 1 beside a run of the top's functional checks on 3 jobs. Which
part of the slowdown is the load and which the design (the chains' links are twice as long, and
the repair on global routes aims 15% under the slew limit) was not measured. Routed and
extracted::

    6_final: slow corner setup WNS -198.7 ps, TNS -18363.5 ps
    6_final: fast corner hold WNS -132.9 ps, TNS -31285.9 ps
    6_final: slow corner clock clk, 6185 registers, insertion 1107.1 ps (804.2 to 1276.6), spread 472.4 ps

The worst setup paths are the feeder's reference write data into the far SRAMs
(``u_sram_ref7``, ``u_sram_ref3``, -198.7 ps), a margin stage into its relay (-191.6 ps), and
tile outputs into the merge's margin registers and tile 5's SRAM (-166.7 to -188.3 ps). The job
bits into tiles 3 and 7 (-356.8 ps in run 11) are off the list. Hold misses at FF with no hold
repair at the top: merge relays fed by a neighbouring margin's registers (-132.9 ps), the feeder's
reference address stage (-95.9 ps) and ``hwdata[4]`` (-5.8 ps).

Stage times (``python3 flow/stage_times.py build/flow/sfa_top``, synthesis from the run
before)::

    1_scan 0.3 m   2_floorplan 1.5 m   2_pdn 19.1 m   3_global 35.3 m   3_place 22.1 m
    4_cts 6.8 m   5_route 155.7 m (35.9 GB)   6_final 37.3 m (27.0 GB)   total 278.4 m

``make check-floorplan-sfa_top`` (run by hand on 3_place.odb with the same environment) fails
one item as in run 11: six AHB-Lite pins on SRAM-grid strap tracks.

Sign-off and flat timing
------------------------

``signoff run signoff/sfa_top.toml --only structure,equiv,rtl,crossings -j 8`` on the final
database, with the pending rows of equiv, rtl and structure removed first::

    FAIL  structure    6 of 7 items passed
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    8 of 8 items passed

The loop through ``sf_ready`` and the other outputs of D15 are gone, and ``sf_ready`` matches.
The eight scan outputs are a new fault (D18): the restitch continues each chain from the net of
its tile's last scan output, which carried the port's name, and moves the port to the chain's end,
so the netlist writes the old net as ``scan_out[k]`` beside an ``assign`` from the new one. With
the eight nets renamed on a copy of the final database (a probe, not part of the flow), the same
structure check passed 7 of 7 items. flow/scan_order.tcl now renames the net; the top has not
been built with it.

``make check-flat-timing`` (tile run 11 with its ECO stage, top run 12)::

    flat func slow: setup WNS -301.8 ps, TNS -21451.6 ps, 385 violating endpoints
    flat func slow: hold WNS -184.4 ps, TNS -86988.4 ps, 1203 violating endpoints
    flat func fast: hold WNS -151.7 ps, TNS -80352.3 ps, 1799 violating endpoints
    flat shift slow: setup WNS 612.1 ps, TNS 0.0 ps, 0 violating endpoints
    flat shift fast: hold WNS -151.7 ps, TNS -80352.3 ps, 1799 violating endpoints
    flat func slow: 16 loaded nets without parasitics (... 16 partly annotated)

The worst setup paths in flat timing are scan links between neighbouring margins' registers
(``g_margin[2].px_data_hold[38]`` to ``g_margin[1].rec_data_hold[35]/SI``, -301.8 ps), which the
functional mode times at 1 GHz, then the feeder's job bits into tile 5 (-211.4 ps) and the
reference write data into the far SRAMs (-198.7 ps). The worst hold paths are tile 7's pixel
outputs into its margin registers (-151.7 ps at FF). Against run 11 (func SS setup -504.5 ps, FF
hold -222.8 ps on 2,963 endpoints) both improved, and both still fail.

=========================================================  =============  =============
figure                                                     run 11         run 12
=========================================================  =============  =============
placed setup at SS                                         -396.4 ps      -340.8 ps
setup after the tree                                       -349.4 ps      -351.1 ps
hold after the tree, FF                                    -168.8 ps      -92.8 ps
routed setup at SS (flow)                                  -356.8 ps      -198.7 ps
routed hold at FF (flow)                                   -204.4 ps      -132.9 ps
flat func setup at SS                                      -504.5 ps      -301.8 ps
flat func hold at FF (endpoints)                           -222.8 (2,963)  -151.7 (1,799)
detailed-route iterations, route stage                     19, 97.4 min   8, 155.7 min
equiv, rtl                                                 open           pass
structure                                                  fail (D15)     fail (D18)
=========================================================  =============  =============

``make check-scan-sfa_top`` on run 12's final netlist fails for the same fault: each chain through
a tile stops at the net ``scan_out[k]`` with two drivers, and 6,159 scan flops are on no chain::

    sfa_top chain 0 on clk: 9031 stages, inverting, 0 own flops then u_tile0 0 1 2 3, BROKEN: net scan_out[0] after 9031 stages has more than one driver
    sfa_top FAULT: 6159 scan flops on no chain, first east_reset_stage$_DFF_P_ ...

On the netlist written from the probe database with the eight nets renamed
(``SCAN_NETLIST_sfa_top``), every chain traces through its tile and its share of the top's flops,
and the shift simulation passes::

    chain 0 on clk: traced 10064 non-inverting, measured 10064 non-inverting, PASS
    chain 6 on clk: traced 9601 inverting, measured 9601 inverting, PASS
    chain 8 on hclk: traced 196 non-inverting, measured 196 non-inverting, PASS
    shifted 10320 cycles, 256 pattern bits past the longest chain
    check-scan-sfa_top PASS

``signoff run signoff/sfa_top.toml --only slack,electrical,clocks -j 4`` (57 min)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 310 pins over; worst margin_tap_1414/A 0.4855 ns (at most 0.32), margin_tap_228/A 0.4682 ns (at most 0.32)
            fail slew/func/FF: 97 pins over; worst margin_tap_1414/A 0.3989 ns (at most 0.32), u_merge/_08908_/C 0.3867 ns (at most 0.32)
    FAIL  slack        34 of 42 items passed
            fail setup/func/SS: -0.19872 ns (at least 0), u_feeder/ref_write_data[958]$_DFF_P_/QN to u_sram_ref7/u_mem/wd_in[190]; 381 of 19235 endpoints miss
            fail hold/func/SS: -0.18436 ns (at least 0), u_merge/g_margin[5].px_data_hold[31]$_DFF_P_/QN to u_merge/g_margin[4].px_relay_data[20]$_DFF_P_/SI; 1028 of 19238 endpoints miss
            fail setup/func/TT: -0.023579 ns (at least 0), ...; 3 of 19235 endpoints miss
            fail hold/func/FF: -0.13288 ns (at least 0), ...; 1581 of 19238 endpoints miss
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.055266 ns (at most 0.05), u_merge/px_valid$_SDFF_PN0_/CLK at 1.163, mean 1.108; 10 of 727 port registers over
            fail slew/func/TT: 367.87 ps (at most 60), u_merge/g_margin[5].px_data_hold[25]$_DFF_P_/CLK; 188 of 6357 pins over

Shift-mode setup passes. The worst clock pin sits on a net that a repair buffer
(``wire53571``, BUFx24) drives over a box of 132 by 88 um to five registers of merge margin 5, so
that branch has no tree of its own; why the repair and not the tree builder drove it was not read
(review finding D19). The slew pins at SS are mostly margin taps and merge inputs on long wires.

Not run on run 12: drc, lvs, grid, power, ir, gatesim, routing, size, placement and the whole
sign-off run, ``make check-clocks``, and ``make check-floorplan-sfa_top`` through make (it was
run by hand, see above).
