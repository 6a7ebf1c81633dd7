Tile routing, fifth attempt (run 10)
====================================

Run 10 starts from the tile of run 8 (record "Tile routing, fourth attempt") and changes what
the whole sign-off run of run 8 left open (record "Tile: whole sign-off runs", fourth run):

- hold -25.3 ps at FF on 201 endpoints, loader write data into register-file entries, whose
  slot-gate copies the tree's estimate clocks earlier than their global routes do;
- 402 pins over the 0.32 ns slew limit at SS, 275 of them scan-enable pins, since the
  functional SDC holds ``scan_en`` at 0 and no repair after placement touched its nets;
- five ports meeting logic (``job_valid``) or a chain's last flop (``scan_out[0]`` to
  ``scan_out[3]``) without a buffer;
- one clock pin over the 60 ps slew limit at TT (``reset_n_q``, hung by the tree builder
  straight on a level-3 net beside 11 leaf buffers).

It was built in a folder of its own from synthesis on (synthesis, scan, floorplan, power grid,
global placement and placement came out as in run 8) and routed beside the top's sign-off run
and, for 25 minutes, a placement of the top on 8 threads at lower priority.

Changes
-------

- ``repair_design_and_scan_enable`` (flow/adopt.tcl): every repair of slew and capacitance after
  placement, at the tree and on global routes, runs a second time with the case analysis on
  ``scan_en`` lifted, as placement already did.
- ``buffer_bare_ports`` (flow/adopt.tcl), at the tree stage after the chains' restitch: a port
  whose net reaches anything but buffers and inverters gets a buffer at its pin. Sign-off's rule
  as the run 8 result shows it: an input that drives logic or a register directly, or an output
  driven by a register, is bare.
- ``buffer_registers_on_trunks`` (flow/cts.tcl): a register on a clock net that drives four or
  more tree buffers or clock gates gets a leaf buffer beside it (two registers:
  ``reset_n_q`` and ``u_loader/g_fill[1].u_fill/position_q[1]``).
- Hold is repaired at global route as well (flow/route.tcl, margin 10 ps), on the global routes'
  parasitics, which read within 2 ps of the routed hold in run 8.

Clock tree stage
----------------

412 ports got a buffer: most input ports feed registers directly at this point (in run 8 the
hold repair later put its buffers there). The slew repair buffered 70 nets (122 buffers), and its
pass without the case analysis 9 scan-enable nets. Hold repair inserted 2,507 buffers (3,148 in
run 8, since the port buffers take part of the read-data ports' hold). After repair: setup
+1.8 ps at SS, hold +14.2 ps at FF, insertion 329.4 ps at SS (305.7 to 376.3 ps).

Route stage
-----------

Global route, 655,392 um, no overflow: setup -30.6 ps and hold -20.4 ps before repair. The slew
repair buffered 37 nets and 11 scan-enable nets, setup repair added 23 buffers and resized 689
cells, and hold repair inserted 190 buffers in a few minutes. After repair: setup -11.9 ps at SS,
hold +10.0 ps at FF. Detailed routing on 12 threads (DRT-0199 and DRT-0267)::

    iteration          0      1      2     3     4     5     6     7
    violations    24,036  3,506  2,418   179    19     6     6     0
    elapsed (min)   14.2   17.8   11.8   7.1   2.5   1.9   0.5   5.3

0 violations after 8 iterations in 61 min (peak 30.2 GB), beside the top's sign-off run; the
route stage took 71 min. Routed and extracted (6_final)::

    6_final: slow corner setup WNS 9.7 ps, TNS 0.0 ps
    6_final: fast corner hold WNS -2.8 ps, TNS -2.8 ps
    6_final: slow corner clock clk, 9031 registers, insertion 310.2 ps (281.8 to 386.8), spread 105.0 ps

One endpoint misses hold by 2.8 ps: ``u_gather/u_blend/out_pixels[42]`` to the port register
``px_data[42]``, which had +10 ps at global route. 77,053 cells, 10,604.6 um2 (run 8: 77,085 and
10,588.4 um2). ``make check-scan-sfa_tile`` passes on the final netlist (4 of 4 chains, 2,257 and
2,258 stages) and ``make check-vt`` gives LVT 36.81%, SLVT 0.

Stage times (``python3 flow/stage_times.py``)::

    1_scan 0.3 m   2_floorplan 0.3 m   2_pdn 1.3 m   3_global 6.2 m   3_place 3.4 m
    4_cts 4.9 m   5_route 71.2 m (29.5 GB)   6_final 3.3 m   total 90.9 m

figures against run 8
---------------------

=======================================================  ============  ============
figure                                                   run 8         run 10
=======================================================  ============  ============
hold buffers at the tree                                 3,148         2,507
hold buffers at global route                             -             190
after repair at global route, SS setup / FF hold (ps)    -11.4/-23.5   -11.9/+10.0
detailed route, violations after iteration 0             23,488        24,036
routed SS setup / FF hold (ps)                           +10.6/-25.3   +9.7/-2.8
routed hold endpoints missing                            201           1
=======================================================  ============  ============

Rebuilt from an empty folder
----------------------------

The tile was built again from an empty build folder with the committed scripts (commit
660f8b7), beside the top's placement and routing. Every figure of the clock tree and the route
stage came out as above: +1.8 ps and +14.2 ps after the tree, 24,036 violations after the first
detailed-route iteration and 0 after the eighth, routed setup +9.7 ps and hold -2.8 ps on
``px_data[42]``. Stage times of this build, from synthesis to GDS: 88.3 min, of which the route
stage took 66.0 min (peak 29.1 GB).

ECO stage: threshold swaps
--------------------------

The ECO stage (flow/eco.tcl) now mends slew and the last hold misses without touching a wire.
LVT and RVT cells share one layout, so a swap between them moves no cell and changes no route.

- Slew: each net over the 0.32 ns limit at SS whose driver is RVT gets the LVT twin, which
  drives harder. A swap that leaves the driver's own hold slack under 6 ps, and lower than
  before, is undone.
- Hold: each path that misses hold at FF, or clears it by less than 6 ps, is walked back from
  its endpoint through the inputs of least hold slack to the launching register, and the cell
  with the most setup slack goes from LVT to RVT. A swap that takes a cell's setup slack under
  5 ps, or the block's setup under its routed figure, is undone. Cells swapped for slew are
  left alone.

The stage reads the routed parasitics and writes them unchanged beside its database, and the
final stage now fills and streams 5_eco::

    5_eco_before: slow corner setup WNS 9.7 ps, TNS 0.0 ps
    5_eco_before: fast corner hold WNS -2.8 ps, TNS -2.8 ps
    eco: 44 slew drivers swapped to LVT, pins over the slew limit from 154 to 37
    eco: pass 1, 11 cells swapped to RVT, hold 4.0 ps at FF, setup 9.2 ps at SS
    eco: pass 2, 0 cells swapped to RVT, hold 4.0 ps at FF, setup 9.2 ps at SS
    6_final: slow corner setup WNS 9.2 ps, TNS 0.0 ps
    6_final: fast corner hold WNS 4.0 ps, TNS 0.0 ps

The slew drivers swapped are the register file's read-port inverters (INVx2) and placement
buffers (BUFx2), which the band keeps at their size (finding D8). Of the 37 pins left, 20 hang
on one tie net of ``u_loader/u_table`` (synthesis gives each module one tie cell, and the flow
does not split tie fanout), and most of the rest are driven by LVT registers (register-file
entries, loader staging bits, scan links), whose faster twin is SLVT, which the flow does not
load. Of the 11 hold swaps, nine are registers (``u_gather/u_blend/out_pixels[42]`` and six more
of the blend's output registers, a gather slice bit, a score term) and two are AO21 gates on the
``job_id[6]`` input. The second pass found nothing left to swap on the paths between +4.0 and
+6 ps, so the 6 ps margin is not met everywhere. The stage took 1.9 min on 4 threads (2.3 GB).
