Tile routing, fourth attempt
============================

The third attempt left two causes of the tile's slow detailed route open: lane cells piled at
the lane fences' edges after the clock tree, and 9,968 hold buffers (more cells than the tile
has flops). This run fixes both and reroutes the tile from commit f87c556, with detailed
routing bounded to 20 iterations.

Piles at the fence edges
------------------------

The legalizer was run with its placement debug output (``set_debug_level DPL place 1``) on the
tree stage's database before its first legalization. 27 searches for a site ended without one,
all for cells of a fenced group, for example::

    diamond move clkbuf_4_4_0_lane_clk[0] ...
    Diamond search clkbuf_1_0__f_u_refrf\/g_half\[0\].g_slot\[2\].entry_clk (158, 457)
        bounds (180-233, 161-617)
    Diamond search ... (9215, 123667) to (0, 0)

The failing cells were tree buffers of lane clocks (``clkbuf_4_*_0_lane_clk[*]``, ``clkload*``)
and two storage tree buffers. Each had joined its loads' fence but stood across the fence's west
edge. For such a member the legalizer computes its start point with the routine that pushes
other cells out of a fence, so the start lies west of the fence, and the search, bounded to the
fence, never enters it. One failure makes the legalizer give up on the whole group: it takes
every member off its site, packs them toward the fence's corners and moves them back only part
of the way. That is the pile that the third attempt found, and the reason why locking cells
gave DPL-0017 on lane flops that nothing overlapped.

The flow now sets every fence member that is not inside its fence at the nearest row and site
position inside it before each legalization (``legalize`` in flow/adopt.tcl, used by every
stage). On the same database no search failed, and the lane bins of 5 um over 85% full went from
15 (worst 104%) to 1 (89%). The placement stage had the same fault: its first legalization set
914 members inside their fences.

Hold buffers
------------

The hold buffers of the tree stage (run 7, with the fence fix) were traced from each chain of
them to its driver and loads:

==========================================  ==============  =================
hold buffers by path                        chains by place  chains by leaf
==========================================  ==============  =================
all                                         9,768           2,776
scan inputs inside u_peak_fit               1,674           131
input ports to u_loader's data inputs       1,279           1,279
scan inputs inside u_score                  690             14
scan inputs inside u_loader                 609             44
other scan inputs                           about 4,500     about 120
==========================================  ==============  =================

(The count by name finds 9,768 of the 9,968 inserted, and 2,776 of 3,148.) A typical scan
link that needed them (before repair, FF)::

    Startpoint: u_peak_fit/u_store/entries[564]$_DFF_P_  clock at 184.84 (early)
    Endpoint:   u_peak_fit/u_store/entries[660]$_DFF_P_  clock at 225.88 (late)
       28.87  QN, 0.07 wire     8.00 uncertainty   -8.49 reconvergence   4.23 hold
      -15.85  slack (VIOLATED)

The two flops are neighbours in the chain, which global placement ordered by position, but hang
on different branches of the tree below its second level, so the reconvergence credit covers
only the trunk, and the 5% derate on the rest of each branch (about 20 ps at FF) comes on top
of their skew. The tree stage now stitches each chain again once the tree is built
(flow/scan_order.tcl): the chain keeps its flops, its first and last flop and its synchronizer
pairs, and flops on one leaf net follow each other, leaves from the latest mean arrival to the
earliest. Hold buffers fell from 9,968 to 3,148, and the scan shift check passes on the new
netlist (``make check-scan-sfa_tile SCAN_STAGE=cts``: 4 of 4 chains, 2,514 shift cycles). The
1,279 buffers between the read-data ports and the loader come from their minimum input delay of
0 ps at the mean clock arrival, against loader flops behind a clock gate that are clocked up to
30 ps after the mean; they are left as they are.

Figures
-------

=======================================================  ===========  ===========  ===========
figure                                                   third        run 7        run 8
=======================================================  ===========  ===========  ===========
lane bins over 85% after the tree (worst)                16 (106%)    9 (102%)     1 (90%)
hold buffers inserted by the tree stage                  -            9,968        3,148
global route wirelength (um)                             799,609      661,205      655,001
global route, SS arrival spread (ps)                     188.4        107.4        109.3
after repair at global route, SS setup / FF hold (ps)    -130.1/-33.4 -8.2/-32.3   -11.4/-23.5
detailed route, violations after iteration 0             48,685       25,129       23,488
=======================================================  ===========  ===========  ===========

Run 7 is the fence fix alone, stopped in its second router iteration when the scan order was
ready; run 8 has both fixes.

Route stage
-----------

Global routing left no overflow (655,001 um). Repair at global route inserted 87 buffers on 44
nets and 21 more for setup, resized 684 cells (567 of them by Vt), and left setup at -11.4 ps and
hold at -23.5 ps. Detailed routing on 12 threads (DRT-0199 and DRT-0267)::

    iteration          0      1      2     3     4     5     6     7
    violations    23,488  3,489  2,362   138    47     1     1     0
    elapsed (min)   12.6   18.9   13.4   7.0   2.2   3.6   0.1   0.5

The router finished at 0 violations after 8 iterations, in 58 min 24 s (peak 29.2 GB), against
2,559 violations after 12 iterations and more than 4 h in the third attempt. The whole route
stage took 1 h 6 min. Routed and extracted (6_final):

    6_final: slow corner setup WNS 10.6 ps, TNS 0.0 ps
    6_final: fast corner hold WNS -25.3 ps, TNS -3438.8 ps
    6_final: slow corner clock clk, 9031 registers, insertion 310.0 ps (281.8 to 392.1), spread 110.4 ps

The worst hold paths run from the loader's write-data flops (clocked at 175 ps at FF, behind
their clock gate) to register-file entries (clocked at 260 ps, behind a slot-gate copy and a tree
buffer whose routed wire takes 41.6 ps). They are what the ECO stage on routed parasitics is for;
that stage is still the open item "tile-eco", so the GDS comes from the routed database.

Stage times from an empty tile folder (``python3 flow/stage_times.py build/flow/sfa_tile``; the
route ran beside the top's placement, the final stage beside the top's route)::

    1_scan 0.2 m   2_floorplan 0.2 m   2_pdn 0.9 m   3_global 4.6 m   3_place 2.7 m   4_cts 4.1 m
    5_route 66.1 m (28.5 GB)   6_final 3.6 m   views 3 x 0.7 m   total 84.4 m, and 2.5 m of synthesis

Next
----

- Repair the routed tile's hold misses by a local ECO that leaves the clock tree's wires as they
  are (finding D9), and buffer the scan-enable net in every repair after placement.
- Give the read-data ports a minimum input budget from the top's SRAM timing, or show that the
  1,279 buffers in front of the loader are needed, with flat timing of the top.
- Measure the whole ``make signoff`` from an empty build once the top's route and sign-off run
  are shorter.
