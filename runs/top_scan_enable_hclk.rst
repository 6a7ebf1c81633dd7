Scan enable into the hclk domain (tile run 14, top run 19)
==========================================================

The top's shift SDC gave ``scan_en`` its tester budget (4,000 / 0 ps) against ``clk`` alone. Its
paths to the SE pins of chain 8's 196 scan flops on ``hclk`` therefore started on ``clk`` and ended
on ``hclk``, fell under the false hold between the two asynchronous clocks, and were bounded for
setup only (``set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks
hclk]``). These paths are no crossing: no synchronizer stands between the port and those pins, and
the tester drives ``scan_en`` and both shift clocks from one timing set. ``func`` holds ``scan_en``
at 0, so no signed-off mode checked that hold.

Both runs were built from an empty build folder on a new machine of the same kind (15 cores,
47 GB), by ``make -k -j3 final-sfa_top``, started again after the ECO stage stopped (below).

Constraint change
-----------------

constraints/sfa_top_shift.sdc now gives ``scan_en`` the tester's budget against each clock (the
second pair with ``-add_delay``), so each domain's SE pins and clock gate test enables are timed,
setup and hold, against their own clock's launch. The launch against the other clock is the same
tester edge seen across the asynchronous clocks; it keeps a crossing's bound without clock latency
and no hold check, one shift period long, since the tester's share alone exceeds the crossings'
one compute period::

    set_input_delay {*}$fabric -max $scan_share -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

The bound ``-from [get_ports scan_en] -to [get_clocks hclk]`` and its reason are gone. ``signoff run
signoff/sfa_top.toml --early build/flow/sfa_top/1_synth.v`` (the CI's early check of the top) passes
lock, constrained, exceptions and sdc with the new file.

``make report-shift-crossings`` (flow/shift_crossings.tcl) on top run 19's placed database, with
ideal clocks and placement estimates, reports hold from ``scan_en`` to the first scan flop of
chain 8 by name. With the SDC before the change (commit f013fda)::

    crossings: report_checks -from scan_en -to u_ahb_regs/address_reg[0]$_DFF_P_/SE -path_delay min
    No paths found.

With the new SDC, at FF::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: u_ahb_regs/address_reg[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by hclk)
    Path Group: hclk
    Path Type: min
    Corner: fast
                     0.0    0.0 ^ input external delay
      22.3   31.2   33.7   33.7 ^ scan_en (in)
      31.7   21.8   29.8   63.6 ^ load_slew54916/Y (BUFx16f_ASAP7_75t_R)
      ...    (19 more buffers of the scan_en tree from the west edge to the AHB-Lite registers)
             26.2    4.5  708.6 ^ u_ahb_regs/address_reg[0]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
                          708.6   data arrival time
                            8.0 ^ u_ahb_regs/address_reg[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                    28.2   36.2   library hold time
                          708.7   slack (MET)

Setup to the same pin is now reported against ``hclk``'s launch (+4,492.9 ps at SS) beside the
bound of the ``clk`` launch (+4,522.9 ps, the same figure as the old bound gave).

Other ports between the clocks
------------------------------

The same report lists every port whose paths run between ``clk`` and ``hclk``, taken from or to
each port and sorted by their launch and capture clocks. On run 19's placed top, with the new SDC::

    crossings: input hresetn launched on hclk reaches 1 endpoints on clk: {u_fabric_reset_sync/meta$_DFF_P_/D}
    crossings: input scan_en launched on hclk reaches 6204 endpoints on clk: {east_reset_stage$_DFF_P_/SE} ...
    crossings: input scan_en launched on clk reaches 196 endpoints on hclk: {u_ahb_regs/address_reg[0]$_DFF_P_/SE} ...
    crossings: 3 port and clock pairs with paths between the clocks

Before the change the list was the same without the ``hclk`` launch of ``scan_en``. ``hresetn``
reaches the other clock only at the first stage of its synchronizer (the [[crossing]] entry of
the top's sign-off configuration). No other input, and no output, has a path between the clocks,
so no other port had the fault. The scan inputs and outputs of chains 0 to 7 and of chain 8 stay
on their own clocks.

The flow
--------

The ECO and repair stages free ``scan_en`` to see the hold of its network, which the functional
SDC holds at 0. The functional SDC also times ``scan_en`` against ``clk`` alone, so their
``scan_en`` steps did not see chain 8's SE pins either. flow/scan_enable_mode.tcl now frees it as
shift mode times it: at a level with both clocks it adds the launch on ``hclk`` (the functional
SDC's 450 / 0 ps again) and sets the launch against the other clock false for the step. The tile,
with one clock, reads the same as before: tile run 14's ECO log equals run 13's
(``port_buffer_scan_en`` as ``BUFx2``: hold from ``scan_en`` -10.7 ps in the flow's view, 24 cells
swapped, setup +6.7 ps at SS and hold +3.1 ps at FF after the stage).

Tile run 14
-----------

The tile's flow from an empty folder repeats run 13: the placed, routed and ECO figures are the
same (route with no violation, setup +6.7 ps at SS, hold +0.1 ps routed and +3.1 ps after the
ECO stage), and ``make picture-sfa_tile`` gives a PNG byte-identical to runs/sfa_tile_final.png.
No input of the tile's sign-off changed, so its sign-off was not run again; run 13's SIGNOFF PASS
stands for these files (runs/signoff.csv). Stage times (``python3 flow/stage_times.py
build/flow/sfa_tile``; the route ran beside the top's placement)::

    1_synth 2.3 m   1_scan 0.2 m   2_floorplan 0.2 m   2_pdn 0.9 m   3_global 4.2 m   3_place 2.5 m
    4_cts 4.3 m   5_route 69.5 m (29.0 GB)   5_eco 2.1 m   6_final 3.3 m   views 3 x 0.4 m   total 90.7 m

Top run 19
----------

Run 19 is the current RTL, run 18's flow and the tile's clock-tree views, from an empty folder.
Placement and the tree repeat run 18 exactly: setup -490.1 ps at SS placed (TNS -3,707.2 ps,
``ref_ready``, D14); after the tree setup -495.2 ps at SS and hold -109.4 ps at FF, with registers
on ``clk`` from 828.3 to 1,320.2 ps at SS and the 196 on ``hclk`` from 185.8 to 203.9 ps. The global
route leaves no overflow and reads setup -527.0 ps at SS (TNS -39,075.2 ps) and hold -177.8 ps at
FF after its repair, against run 18's -603.8 and -207.5 ps from the same clock-tree figures; the
difference was not traced. Stage times up to the tree (``python3 flow/stage_times.py
build/flow/sfa_top``)::

    1_synth 0.2 m   1_scan 0.1 m   2_floorplan 1.2 m   2_pdn 12.5 m (8.2 GB)   3_global 29.3 m
    3_place 19.3 m   4_cts 5.9 m

Route stage, alone on the machine but for a CI run at low priority: global route with no
overflow, then the detailed router down to no violation in five iterations, 124.4 minutes for the
stage on 12 threads at up to 35.6 GB (run 14: 15 iterations, 2 h 46 min)::

    iteration 0   15,437 violations   (33.7 min)
    iteration 1    1,513
    iteration 2      908
    iteration 3       46
    iteration 4        0

Routed and extracted, before any hold repair: setup -489.9 ps at SS (TNS -43,891.8 ps), hold
-149.7 ps at FF; registers on ``clk`` 819.9 to 1,460.7 ps at SS. The worst setup paths run from
merge margin 4's pixel hold registers into its relays (-489.9, -444.6 and -427.8 ps; the margins'
long leaf nets, D19), from ``slice_reset[7]`` into the feeder's ``job_free_stage[7]`` (-433.8 ps)
and from tile 5 into its reference SRAM (-416.6 ps).

ECO stage: 148 slew drivers to LVT (pins over the slew limit at SS from 305 to 262) and 72 hold
cells to RVT in five passes (hold at FF from -149.7 to -136.0 ps), setup unchanged at -489.9 ps.
Its ``scan_en`` step first stopped the stage: it had unset the launch on ``hclk``, an input delay
with a reference pin, which the sign-off's SDC procedures refuse to unset. The step now sets that
launch once a session and leaves it, since with ``scan_en`` at 0 it times nothing. Run again, the
step reads the top's ``scan_en`` hold on both clocks and takes ``BUFx2`` for the port buffer, the
only size whose vias land and that gains hold::

    eco: scan_en hold -92.3 ps, setup 4484.6 ps (worse corner)
    eco: port_buffer_scan_en as BUFx3_ASAP7_75t_R: scan_en hold -101.7 ps, setup 4492.4 ps, 262 slew and capacitance misses (262 before)
    eco: port_buffer_scan_en as BUFx2_ASAP7_75t_R: scan_en hold -88.6 ps, setup 4470.6 ps, 262 slew and capacitance misses (262 before)
    eco: 221 cells swapped in all

Repair stage, on the routed tile's models (12 threads): slew repair, hold repair to a 6 ps margin
at both corners, then the ``scan_en`` step with the port free and launched on both clocks::

    repair: after the slew repair (0.6 min): hold -197.3 ps at FF, -178.9 ps at SS, setup -489.9 ps at SS (TNS -45349.1 ps), 76207 instances
    repair: after the hold repair, new nets estimated (1.2 min): hold 6.0 ps at FF, 6.1 ps at SS, setup -489.9 ps at SS (TNS -51588.6 ps), 85765 instances
    repair: before the scan enable repair: scan_en hold -33.0 ps at FF, -88.6 ps at SS
    repair: after the scan enable repair: scan_en hold 7.6 ps at FF, 22.0 ps at SS
    repair: 10006 new cells, 3 resized: ... BUFx2_ASAP7_75t_R 9561
    repair: 7554 new cells joined their loads' fence
    repair: legalization within 40 um failed: DPL-0036
    repair: placed (2.4 min)
    repair: 14768 nets to route again
    repair: 0 violations after detailed routing (80.7 min)
    repair: routed and extracted (81.7 min): hold -31.1 ps at FF, -23.7 ps at SS, setup -499.5 ps at SS (TNS -51813.5 ps), 85769 instances
    repair: routed and extracted: scan_en hold 6.6 ps at FF, 19.3 ps at SS

The legalizer took the stage's wider window of 150 um with every old cell in place. The detailed
router worked over the whole die again: 26,378, 1,268, 839, 23 and 0 violations
in five iterations, 82.8 minutes for the stage at up to 38.5 GB. Run 17's stage placed 6,982 buffers on
the RTL before commit 319be2d and ended at hold -16.1 ps at FF. Hold at FF, routed and extracted,
went from -136.0 ps (TNS -59,256.0 ps) to -31.1 ps (TNS -2,662.5 ps); setup lost 9.6 ps. Shift-mode
hold from ``scan_en``, at the scan flops of both clocks, is met in the flow's view: +6.6 ps at FF
and +19.3 ps at SS. The final stage (fill and GDS) started after it and had not ended when the
session did; no sign-off run of run 19 was made, so sign-off has read none of these figures.
