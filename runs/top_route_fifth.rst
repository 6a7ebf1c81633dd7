Top routing, fifth attempt (run 11)
===================================

Run 11 is the first routed top with the changes judged at the clock tree in run 10a (record
"Top, clock tree with the chains stitched after placement") and two more, built from an empty
folder on the clock-tree views of the tile of run 10, rebuilt beside it (record "Tile routing,
fifth attempt"):

- ``rst_n``'s input delay against the clock source (finding D3), and setup from the scan inputs
  false in functional mode;
- every chain stitched again at the tree stage, each tile first as in the RTL (D4, and the
  equivalence items of run 9);
- bare ports buffered and scan-enable nets repaired, as in tile run 10;
- a return stage on each tile's status flags into the feeder, placed in the feeder's half-stage
  boxes for the east halves (D2);
- the subfield SRAM 0.384 um off the reference SRAM (D6).

Placement and clock tree
------------------------

Global placement converged. The half-stage boxes hold 430 registers and clock gates each (six of
them the new return stages), the margin taps put 5,277 buffers on 2,767 nets. Placed setup is
-396.4 ps at SS (run 9: -227.7 ps), the worst path ``ref_ready`` (finding D14): placement put the
AND gate that qualifies it with the synchronized reset beside the reset synchronizer in the
north-west corner, and the pin stands at the south-west corner, so the wire runs north and back
through 1.6 pF.

The tree stage stitched all nine chains again (4,612 scan pins moved) and buffered 538 ports. After
repair, at SS on placement parasitics::

    4_cts: slow corner setup WNS -349.4 ps, TNS -20199.1 ps
    4_cts: fast corner hold WNS -168.8 ps, TNS -69159.3 ps
    4_cts: slow corner clock clk, 6185 registers, insertion 1122.0 ps (794.6 to 1278.9), spread 484.3 ps

The worst paths (``4_cts_timing.txt``)::

    -349.4  u_feeder/u_ref/ready to ref_ready                          (D14)
    -303.7  u_feeder/job_id[21] to u_tile3, and other job_id bits to tiles 3 and 7
    -300.2  u_merge/g_margin[7].px_loaded to u_feeder/job_free_stage[7]  (scan link)
    -168.8  u_feeder/ref_write_data[9] to u_merge/g_margin[4].px_data_hold[2]  (scan link)

The flow's SDC leaves ``scan_en`` free, so the scan links are timed at 1 GHz here. Sign-off's
functional mode holds ``scan_en`` at 0 and does not time them, and its shift mode times their
setup against the tester's period. The status flags (D2) no longer appear: probed on the same
database, the worst setup into a return stage is -98.2 ps (``sf_free_stage[4]``, a west tile's
stage left to placement) and into the feeder's own flag registers +10.4 ps, where tile 6's
``job_free`` missed by 471.9 ps in run 10a. The tree reaches its groups at 1,036.8 to 1,131.4 ps
(run 9: 1,017.5 to 1,111.8 ps), and the job bits into the far tiles now lead the misses.

Global route
------------

No overflow. After the repair of slew and capacitance::

    5_global_repair: slow corner setup WNS -339.4 ps, TNS -22847.3 ps
    5_global_repair: fast corner hold WNS -226.6 ps, TNS -46808.2 ps
    5_global_repair: slow corner clock clk, 6185 registers, insertion 1168.8 ps (831.0 to 1321.0), spread 490.0 ps

Setup is 145 ps better than run 9's -484.3 ps, hold 102.6 ps worse than its -124.0 ps. The worst
hold paths are scan links that the restitch made between clock groups, a feeder half-stage
register into a merge margin register whose clock arrives 250 ps later at FF (finding D13)::

    -226.6  u_feeder/ref_write_data[243] to u_merge/g_margin[4].px_data_hold[11]/SI
    -198.8  slice_reset[5] to u_merge/g_margin[4].px_data_hold[3]/SI
    -179.3  u_merge/g_margin[5].rec_data_hold[41] to u_merge/g_margin[6].px_data_hold[42]/SI

Detailed route
--------------

The first detailed route was killed by the kernel's out-of-memory handler 26 minutes into its
first iteration (35.3 GB resident), when the tile's sign-off run and a 2.3 GB trial of the tile's
ECO stage ran beside it. It was started again alone, with every other job's memory score raised
so that the kernel would take those first.

The second start, on 12 threads beside the tile's ECO and sign-off runs for its first 40 minutes::

    iteration         0      1      2    3   4 to 17   18
    violations   14,039  1,603  1,154  103   3 to 7     0
    elapsed (min)  32.9   34.7    4.3  2.4   under 1     0.5

The route stage took 1 h 37 min (peak 35.3 GB) and left no violation: the eight M4 spacing
violations at the SRAM joints of runs 6 and 9 are gone with the gap of D6. Routed and extracted::

    5_route: slow corner setup WNS -356.8 ps, TNS -27525.9 ps
    5_route: fast corner hold WNS -204.4 ps, TNS -103633.3 ps
    5_route: slow corner clock clk, 6185 registers, insertion 1120.8 ps (801.1 to 1256.0), spread 454.9 ps

The worst setup paths run from the feeder's job bits in the half-stage boxes into tiles 3 and 7
(-258.7 to -356.8 ps), where run 9 missed by 563.4 ps on tile 7's ``job_free``. The worst hold
paths at FF are scan links between clock groups (D13, -186.8 to -204.4 ps). Four functional hold
misses are AHB-Lite inputs into the slave's registers at FF (``hwdata[4]`` -15.7 ps,
``hwdata[3]`` -4.2 ps, ``haddr[6]`` -1.6 ps, ``haddr[5]`` -0.7 ps), which the top does not
repair.

=================================================  ==============  ==============
figure                                             run 9           run 11
=================================================  ==============  ==============
placed setup at SS (ps)                            -227.7          -396.4
after the tree, setup at SS / hold at FF (ps)      -474.4/-111.7   -349.4/-168.8
global route after repair, setup / hold (ps)       -484.3/-124.0   -339.4/-226.6
detailed-route violations left                     8               0
routed setup at SS / hold at FF (ps)               -563.4/-145.2   -356.8/-204.4
route stage                                        2 h 2 min       1 h 37 min
=================================================  ==============  ==============

Sign-off checks
---------------

``signoff run signoff/sfa_top.toml --only size,design,structure,equiv,rtl,placement,routing,parasitics,corners,slack,electrical,clocks,crossings,sdc,constrained,exceptions,levels,goals -j 8``
on the GDS, database and netlist of run 11 (drc, lvs, grid, power, ir, gatesim, bench, coverage and
mutants left out for time; bench, coverage and mutants passed on this RTL in their own run)::

    PASS  size, design, placement
    FAIL  structure    loop: (_505_, wire53661, wire53662); drivers: scan_out[0] to scan_out[8]
    OPEN  equiv, rtl   outputs: 1 of 230 outputs differ: sf_ready; loops only in the final netlist
    FAIL  crossings    8 crossings with no entry: scan_in[7] (asynchronous) to u_tile7.scan_in[0] (clk)

routing, parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions, levels
and goals had not reported 58 minutes in, after placement had at 816 s, and the run was stopped
to land the session's work, so the top has no sign-off figure for slack, slew or clocks from
run 11; the flow's own figures above and the flat timing below stand in.

The eight tile scan inputs that failed equivalence in run 9 now match, since the chains are
stitched again with each tile first. What is left is finding D15: the port buffer of a bare
output port moved the port onto a new net and left the old one under the port's name, and the
Verilog netlist reads that net as the port, so ``sf_ready`` and each scan output have two drivers
and ``sf_ready`` a loop through its two repair buffers. flow/adopt.tcl now keeps the port on its
net and moves the cells; on the placed top of run 11 the netlist then has each port buffer
driving its port and no loop, but no routed top has been made with it. The crossing failure is
the functional false path from the scan inputs, which makes them asynchronous inputs for the
check; signoff/sfa_top.toml lists them with that reason, and ``--only crossings`` then passes
(8 of 8, the entry printed as not verified).

Flat timing
-----------

``make check-flat-timing`` on the final netlists and SPEFs of tile run 10 (with its ECO stage) and
top run 11::

    flat func slow: setup WNS -504.5 ps, TNS -33192.8 ps, 454 violating endpoints
    flat func slow: setup path -504.5 ps from u_feeder/job_id[58] to u_tile7/job_id_q[10]
    flat func fast: hold WNS -222.8 ps, TNS -152413.2 ps, 2963 violating endpoints
    flat func fast: hold path -197.1 ps from u_tile3/px_data[92] to u_merge/g_margin[3].px_data_hold[92]/D
    flat shift slow: setup WNS 561.9 ps; hold WNS -235.9 ps
    flat shift fast: hold WNS -222.8 ps

Against run 9 (-511.4 ps setup, -149.2 ps hold at FF) setup is about the same: the status flags
of D2 are gone from the list, and the job bits into the far tiles, which read 150 ps worse flat
than on the tile's clock-tree views, lead it. Hold is worse, mostly on scan links between clock
groups (D13); the functional hold misses are tile 3's pixel outputs into its margin registers,
whose clock comes about 200 ps later at FF (D1). 18 nets are partly without parasitics, the port
buffers of D15.
