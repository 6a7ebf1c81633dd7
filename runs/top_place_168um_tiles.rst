Top placed on the 168 um tiles
==============================

The top ran through synthesis, scan swap, floorplan, power grid and placement
(``make place-sfa_top``) on the placed tile's abstract and timing views, with the merge already
applying each grant at its margin register. A global route ran on a copy.

What the tools said::

    floorplan: die 894.834 x 448.200 um, core 893.754 x 447.120 um, strips 103.6 um, margins 50.6 um
    floorplan: utilization 52.0% with 205440 um2 of blocks and 2355 um2 of cells after growth
    utilization 53.1% of 399615.3 um2
    setup WNS -1308 ps before repair, -735 ps after (TNS -563.8 ns, 2,166 endpoints)
    global route: total overflow 284,435 (M2 111,492, M4 87,784, M6 84,023)

Diagnosis
---------

- Every worst path crossed the die in one cycle: margin registers to the merge register
  (-735 ps), the core reset into the margin load gating (-690 ps), reference write data to the far
  SRAMs (-640 ps), and ``job_valid``/``job_id`` to the far tiles (-510 to -610 ps).
- Nearly all overflow lies over the tiles. The tiles use M1 to M6 and the top's M7 runs
  vertically, so no horizontal layer crosses a tile, yet the placer spread SRAM-wrapper and merge
  cells over them.
- The power grid stage takes 11.6 minutes, seven of them in ``check_power_grid``.

Fix
---

Commit eac4ca2 adds a relay register after each margin, a reset copy per slice, a second write
stage to the far slices and a job stage. The testbench, ``make check-latency`` (gather path 9, 9, 9,
10 cycles) and ``make check-reset-x`` pass on it. The top has not been placed again. The overflow
needs placement regions per slice, so that wrapper and margin logic stays in the margins and
channels; that is not done.

Not checked: clock tree, hold, IR drop.
