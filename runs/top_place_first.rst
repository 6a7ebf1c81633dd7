First top placement
===================

The top ran through synthesis, scan swap, floorplan, power grid and placement against a
stand-in tile view of 108 x 84 um (the planned tile size), with a global route on a copy.

What the tools said::

    die 700.974 x 299.160 um, utilization 52.7% after placement
    global route M2-M7: 0 overflow, 16.8% of the tracks used
    setup, placement parasitics: WNS -1089 ps, TNS -63.6 ns
    hold at FF: -10 ps

Diagnosis
---------

- ``scan_out[*]``, -1,089 ps: the stitcher hung each scan output on a flop at the east edge, 650 um
  from its pin, and the functional SDC gave the scan outputs a budget.
- ``u_merge``, -476 ps: the merge's registered one-hot select fanned out to 8 x 128 AND gates
  across the die in the same cycle as the data crossed it.
- Feeder to the east slices, -211 to -67 ps: ``job_id`` and SRAM write data cross about 600 um
  with slew buffering only, before any setup repair.
- The synthesized tile turned out 2.4 times the stand-in's area, so this floorplan cannot hold it
  (see ``tile_floorplan_84um.rst``).

Fix
---

- The merge applies each tile's grant at its margin register, and the merge register is a plain
  OR of the eight margins (the testbench passes unchanged).
- Scan outputs carry only their shift-mode budget. The top's chain segments are stitched ahead of
  each tile's chains, near the west pins.
- The top is replanned around 168 um tiles with the SRAMs stacked beside them.

Not checked: IR drop, the clock tree, routing.
