Tile routing, second attempt
============================

``make route-sfa_tile`` ran from the unchanged clock-tree database (the tile's synthesis, scan,
floorplan, placement and tree were run again after every edit of a shared script, and each time
gave byte-identical databases).

Repair at global routing
------------------------

Global routing has no overflow (M2 56.5%, M3 54.7%, M4 30.7%, M5 30.8%, M6 13.6% of the
adjusted capacity, 763,464 um of wire, 2 min 16 s). On global-route parasitics the tile misses
setup by 90.1 ps at SS and hold by 13.1 ps at FF, and the clock insertion is 359 ps at SS with a
spread of 124 ps.

The first run stopped here: legalization after repair had moved cells up to 92 um and lost the
repair. Three causes came out one after the other:

.. list-table::
   :header-rows: 1

   * - try
     - what failed
     - cause
     - change
   * - new cells join their driver's fence, 80 um
     - setup -58 ps, hold -33 ps after legalization
     - buffers placed among their loads were dragged into the driver's fence
     - new cells join the fence they stand in (adopt_in_place)
   * - the same at 20 um, then 60 um
     - DPL-0017 on a storage flop, then on a slew buffer
     - the 2.9 um storage band is 68% full after hold repair
     - cells in a fence over 65% full join the nearest fence with room
   * - storage cells dont_touch
     - RSZ-3006, repair_design could not buffer their loads
     - dont_touch forbids buffering at the pin as well
     - resized cells of full fences go back to their size after repair

Hold repair at global routing took 25 minutes for two buffers, and is left to the ECO stage on
routed parasitics.

With those changes, 81 resized storage cells went back to their size, 369 new cells joined a
fence (17 beside a full one), and legalization held within 40 um::

    5_global_repair: slow corner setup WNS -8.0 ps, TNS -16.4 ps
    5_global_repair: fast corner hold WNS -16.4 ps, TNS -177.4 ps

Detailed routing
----------------

Detailed routing on 8 threads converges this time, at about 26 GB (peak 30.5 GB)::

    iteration 0   39,626 violations   21.5 min
    iteration 1   14,067 violations   31.5 min

It was in iteration 2 when the previous session ended. The next session ran the same stage again
from the byte-identical clock-tree database (``make route-sfa_tile THREADS=8``, global routing and
repair reproduced the figures above) and let detailed routing finish::

    iterations 0 to 15   39,626  14,067  11,820  4,202  2,641  2,160  1,842  1,444
                         1,062  956  589  395  245  214  139  54
    iterations 16 to 30  40 ... 11 (guides and stubborn tiles iterations) ... 2, 1, 0
    route: 0 violations after detailed routing      (3 h 37 min for the stage, peak 29.6 GB)

    5_route: slow corner setup WNS -43.5 ps, TNS -246.0 ps
    5_route: fast corner hold WNS -17.5 ps, TNS -437.2 ps
    5_route: slow corner clock clk, 9031 registers, insertion 335.9 ps (288.2 to 420.3), spread 132.1 ps

ECO stage
---------

``make eco-sfa_tile`` read the routed parasitics (setup -43.5 ps, hold -17.5 ps, 1,263 slew or
capacitance violators), buffered 274 slew nets, resized 4 cells for setup and inserted 316 hold
buffers, so that 1,119 nets lost their wires. Its incremental global route then dropped the
non-default rule of the lane clock trunks to relieve congestion (GRT-0273), and detailed routing
started over most of the block: 25,096 violations at 40% of iteration 0 after 13 minutes. It was
stopped, since it would have taken about as long as the first detailed route.

The final stage therefore ran from the routed database (``make final-sfa_tile``, whose final
source for the tile is 5_route): the GDS, final netlist and SPEF carry the routed misses above, setup
-43.5 ps and hold -17.5 ps, and the slew and capacitance violators.

A second ECO run kept the clock tree as routed: clock nets and the cells that drive them
dont_touch, registers and clock gates barred from resizing. Repair again buffered 274 slew nets
(243 buffers, 39 resized), resized 4 cells for setup and inserted 316 hold buffers (hold +5.1 ps
estimated), and 1,122 nets lost their wires. The incremental global route still took the
non-default rule off 10 clock nets (GRT-0273: lane clock trunks and hold-register clocks), which
it routes again whatever their dont_touch, and detailed routing's first pass grew to 66,882
violations at 80% after 20 minutes (0 up to 20%, then 25,714, 42,627). It was stopped; the GDS
still comes from the routed database (the tile's final source is 5_route).

Next we would route the changed nets without an incremental global route of the block (guides
for those nets only, or detailed routing of the changed nets with the rest held as special
wires), and repair hold with delay cells placed beside their loads.
