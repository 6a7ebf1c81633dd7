Top clock tree: hand-built distribution to clock gates, regions and SRAMs
========================================================================

``make cts-sfa_top`` (flow/cts.tcl, flow/cts_blocks.tcl) on the top placement made with the tile's
final views (setup -77.5 ps placed), 4 threads. It replaces the clock-region tree of the record
"Top clock tree: tiles on a tree of their own, clock regions", whose register arrivals spread from
744 to 1,987 ps at SS. Figures are at SS on placement parasitics with the clock wires estimated on
M5, as the stage reports them; the per-group figures come from a probe session that is not part of
the flow.

Diagnosis of the region tree
----------------------------

- The builder nested the 32 region roots, the 45 clock gates and their registers, and its latency
  balancer strung up to 18 delay buffers (about 320 ps) ahead of the early branches; region trees
  in the east strip reached leaves through BUFx24 wire repeaters of 120 to 290 ps each. The mean
  register arrival was already 960 to 1,076 ps per region before any padding of our own.
- Hold repair bounded to 3% of the cells put 1,953 buffers into the channels and strips beside
  the SRAMs. Legalizing them moved cells up to 227 um (HPWL +23%), clock buffers and registers
  among them, and the registers then spread from 655 to 1,554 ps.
- SRAM clock pins hung on a register's leaf net arrived 150 to 200 ps after the registers; the
  tiles' address outputs to the SRAMs then missed hold by 165 ps at FF.

What the flow does now
----------------------

- Groups: each clock gate on the clock net (45) with the registers behind it, the remaining
  registers cut into a grid of 8 x 4 regions (19 of them hold registers), each with a root buffer at their
  centre, and each SRAM clock pin (16). The builder builds only the leaf trees
  (``clock_tree_synthesis -clk_nets``: region nets, gated nets and the fabric clock), so it does
  not balance them against one another.
- Distribution: a binary tree from the clock port (west edge, y = 224.7 um) to the 80 group
  roots, split at the median of the longer side, a BUFx16f node at the centre of each half and a
  repeater every 70 um; every buffer is put at the nearest point outside the hard blocks before
  legalization.
- Balancing: at step 0 the groups' mean arrivals spread from 440.5 to 967.7 ps. Padding goes as
  high in the distribution as it can (175 BUFx4f at nodes, at 20 ps each, so that no group passes
  the latest), then each group root takes the rest; a node or group that the legalizer pushed
  past the target gives buffers back and is then left alone. SRAMs are aimed 80 ps ahead of the
  registers. After two steps the group means lie within 875.8 to 992.1 ps; 16 of 80 groups stay
  outside the band of -8 to +24 ps, the worst region 7_2 (34 registers) at -81.4 ps and the
  feeder's subfield port gate at -51.4 ps, where legalization in the east strip moved the padding.
- Tiles: the tiles' own tree (trunk, then a binary tree along the channel) is padded until the
  tiles' registers (pin plus the view's mean insertion, 310.3 ps) meet the top's mean: pins at
  654.5 to 656.1 ps, tile registers +5.7 ps off the top's at FF.
- Hold is not repaired at the top in this stage; the misses go to sign-off.

Results
-------

::

    4_cts_before_repair: slow corner setup WNS -317.9 ps, TNS -128583.5 ps
    4_cts_before_repair: fast corner hold WNS -79.9 ps, TNS -64289.2 ps
    4_cts: slow corner setup WNS -265.1 ps, TNS -11101.9 ps
    4_cts: fast corner hold WNS -79.9 ps, TNS -64404.8 ps
    4_cts: slow corner clock clk, 6161 registers, insertion 969.1 ps (655.5 to 1038.6), spread 383.1 ps

The clk figures count the tiles' and SRAMs' clock pins with the registers: the registers
themselves lie within 838 to 953 ps at SS (probe), the tile pins at 655 ps. Against the region
tree: setup -787 to -265 ps, hold -560 to -80 ps, with no hold buffers instead of 2,071, and
legalization after repair moved no cell more than 55.5 um.

Worst paths after repair (4_cts_timing.txt): the tiles' record-valid outputs to the enables of
the merge's record clock gates (-265 to -318 ps: the gate is clocked at its group's root, ahead of
its registers), the feeder's job registers to the far tiles (-225 to -300 ps), and the feeder's
reference write data to the SRAMs now clocked 80 ps early (-216 ps). Hold: the tiles' pixel
outputs into the merge's beat registers (-79.9 ps), relay registers of neighbouring margins, and
the reference data inputs at the west edge (-77 ps).

What to try next: clone the merge's record gates beside their registers or clock the gate cells'
enables one cycle earlier; pad the SRAMs per read and write side instead of one advance; hold
repair with fences kept clear beside the SRAMs.

With margin taps
----------------

On the placement with margin taps (run record "Top routing, first attempt"), the same stage
(``make route-sfa_top THREADS=8``) gave group means of 875.8 to 995.3 ps against a target of
967.8 ps (17 of 80 groups outside -8 to +24 ps), setup -509.7 ps (TNS -458,109 ps) and hold -81.1 ps: the clock tree reads as before, and
the setup misses are the crossing paths' detours.
