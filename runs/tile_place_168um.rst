Tile placed at 168 um height, then repaired for setup
=====================================================

The same netlist on a 127.9 x 168 um die (``make place-sfa_tile``), first without and then with a
setup repair after legalization.

What the tools said::

    floorplan: die 127.872 x 168.000 um, core 126.792 x 166.860 um
    utilization 46.5%
    timing: slow corner setup WNS -79.7 ps, TNS -3081.9 ps
    scan_en   320.00 36759.62 -36439.62 (VIOLATED)     max slew, ps

    repair_timing -setup -setup_margin 10
        final |  836 resized (663 VT) | 12 buffers | WNS -5.522
    worst slack max -7.21
    tns max -16.28

Diagnosis
---------

- The failing paths all end in ``u_gather/u_blend/out_pixels``: the x blend stage, a 4-bit
  weight times a 12-bit difference plus a 16-bit add, built from RVT majority cells.
- Sizing and RVT to LVT swaps close it without new logic levels. The repair took 6.5 minutes on
  4 threads and added 0.1% of area.
- The functional SDC holds ``scan_en`` at 0 by case analysis, so ``repair_design`` left the net
  unbuffered. Its slew is only a fault in shift mode, but it must be buffered.
- The register-file read distance is 10.6 um at worst (``make check-rf-distance``), every lane under
  the 20 um of requirement 7.

Fix
---

``flow/place.tcl`` now buffers ``scan_en`` with the case analysis lifted, then runs
``repair_timing -setup`` and legalizes again.

Not checked: hold, routing, the clock tree, and the shift mode's timing.
