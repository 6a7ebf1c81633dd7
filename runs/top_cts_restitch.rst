Top, clock tree with the chains stitched after placement
=========================================================

A build of the top in a folder of its own, from synthesis to the clock tree, on the tile's
clock-tree views of tile run 10, to judge three changes at the tree before the next routed top:

- ``rst_n`` (finding D3): its input delay is set against the clock source instead of the
  registers' mean clock arrival, so that the one-period bound on its assertion counts from the
  pin's own edge.
- The chains (findings D4 and the equivalence items ``sfa_top:equiv`` and ``sfa_top:rtl``): the
  tree stage stitches every chain again once placement has moved the merge's relays and the
  feeder's half stages (``scan_order_after_placement`` in flow/scan_order.tcl). A chain through a
  tile starts at the tile, as the RTL has it (``scan_in[k]`` to tile k's first chain), and the
  top's flops of the chain follow the tile's last scan output in nearest-neighbour order up to
  ``scan_out[k]``.
- The port buffers and scan-enable repair of tile run 10 (flow/adopt.tcl), which the top's tree
  stage runs too.

The build also showed finding D12: from an empty folder the top's scan stage started before the
tile's typical and fast views existed and stopped; mk/flow.mk now has those stages wait for them.

Run 10a (first run)
-------------------

Placed: setup -185.3 ps at SS (run 9: -227.7 ps). After the tree, before repair: -399.3 ps
(run 9: the worst was ``rst_n`` at about -500 ps). The restitch moved 4,341 scan inputs and
outputs and left every chain whole (its own trace at the end of each chain); 538 ports got a
buffer. After repair, the worst paths at SS (``4_cts_timing.txt``)::

    -2113.0  scan_in[7] to u_tile7 (its first scan input), and the same for tiles 3, 6, 2, 5, 1
     -471.9  u_tile6 job_free to u_feeder/job_free_reg[6]   (finding D2; tile 7 -429.2)
     -122.8  u_merge margin 5 px_data_hold to margin 4 rec_held
      -85.9  sf_data[66] to u_feeder/sf_data_reg[66]        (input budget 450 ps and its port buffer)
       -1.3  hsize[2] to u_ahb_regs/size_reg[2]

    4_cts: slow corner clock clk, 6161 registers, insertion 1012.0 ps (677.3 to 1065.6), spread 388.3 ps

``rst_n`` and the scan links into moved relays no longer appear among the misses. The new worst
paths run from the scan input pins, which stand together on the south edge, straight to the far
tiles' first scan inputs: in functional mode the project's SDC gave the scan inputs the west
stream budget, so a wire across the die is timed against one period. In functional mode
``scan_en`` is held at 0 and every scan flop takes D; the equivalence checks, which compare each
level's final netlist with its RTL at ``scan_en = 0`` with the scan inputs free, show that no
register or output depends on them. The functional SDC therefore now has
``set_false_path -setup -from`` the scan inputs, as it already had to the scan outputs, and keeps
their hold check; shift mode times the path against the tester's 4 ns.

Run 10b, with that false path, was stopped in its global placement by the memory watchdog beside
the top's whole sign-off run, and was not run again in this session. The clock tree (D1) and the
flags into the feeder (D2) are unchanged.
