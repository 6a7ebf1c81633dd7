# Ratchaburi-SFA

Ratchaburi-SFA is the subfield assembler of one beamlet group of a multi-beam die-to-database
inspection processor. A feeder writes each 64x64 subfield of 8-bit beamlet pixels and its 72x72
rendered reference window into the SRAM pair of one of eight correlation tiles. Each tile correlates
the pair at all 81 integer offsets within 4 px, fits the peak of the normalized cross-correlation to
1/16 px, resamples the subfield bilinearly at that offset and returns 256 beats of pixels with a
64-bit offset record. A merge puts the eight result streams on one east port. The block is written in
SystemVerilog and hardened in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the tile
`sfa_tile`, placed eight times, and the top `sfa_top` with 16 SRAMs and the AHB-Lite control
registers.

![routed top](runs/sfa_top_final.png)

![placed tile](runs/sfa_tile_place.png) ![routed tile](runs/sfa_tile_final.png) ![placed top](runs/sfa_top_place.png)

The routed top of run 9 (912.5 x 456.6 um) shows M2 to M7 from its GDS, with the M7 straps in purple over the eight tiles and their SRAM columns. The routed tile's GDS (run 8) shows M2 to M6 (blue, orange, green, red, yellow), drawn by
`make picture-sfa_tile` (flow/gds_image.py) and reduced to 480 pixels. The placed tile (127.9 x 168 um): west strip with the loader, the register-file band with its nine
read ports, nine lane strips, and the score unit, peak fit and gather in the east strip. The placed
top of run 6 (912.5 x 456.6 um, runs/top_route_third.rst): two rows of four slices, each two
stacked SRAMs beside a tile, the feeder (west) and merge (east) fences, and in the margins the
feeder's east-half stages and the merge's relays.

## Status

The design is not signed off. RTL, testbench, constraints and the flow to GDS exist for both
levels, and both levels now have a GDS from the committed scripts. The tile (run 8, commit
f87c556) routed with no violation in 58 minutes, once the legalizer no longer packed fenced
groups toward their fence corners and the scan chains were stitched again leaf by leaf after the
clock tree (hold buffers from 9,968 to 3,148). Its whole sign-off run passes 24 checks, among
them DRC, LVS, routing, IR drop, equivalence, gate-level simulation and mutants, and leaves
slack (hold -25.3 ps at FF), clocks and electrical open (runs/tile_route_fourth.rst,
runs/tile_signoff_first.rst). The top (run 9) routed on the tile's clock-tree views with 8
violations left at the joints of the stacked SRAMs, and misses setup by 563.4 ps and hold by
145.2 ps, since its clock tree and slice-local paths are not yet redesigned (runs/top_route_fourth.rst,
findings D1 to D6 in the design review). Every figure below names the run that made it.

Runtime on this machine (15 cores, 47 GB), from the stages' own time records: the tile takes 87
minutes from synthesis to GDS and views (route stage 66 minutes), the top 13.9 minutes of power
grid, 34.6 of global placement, 11.3 of placement, 5.7 of clock tree, 122 of routing and about
35 of final stage, and the tile's whole sign-off run 28 minutes; the top's whole run took over
50 minutes without finishing. `make signoff` from an empty build has not been run in one piece,
and by these figures it does not yet fit six hours.

The RTL is frozen at commit eac4ca2, the last change to `rtl/`. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 210,000 subfields/s | 213,010 (tile period 37,557 cycles) | testbench `+test=workload` |
| subfield latency | constant | 37,055 cycles for every subfield | testbench `+test=rated`, `make check-latency` |
| gather path | at most 10 cycles | 9, 9, 9, 10 cycles (beats 0 to 3) | `make check-latency` |
| register-file read distance | 20 um | 10.6 um worst lane | `make check-rf-distance` |
| tile setup slack, placed, SS | no worse than -50 ps | -7.2 ps (TNS -16.3 ps) | `make place-sfa_tile`, run 8 |
| tile after the clock tree | 0 ps | setup +1.8 ps at SS, hold +14.2 ps at FF; 3,148 hold buffers (9,968 with the chains stitched before the tree) | `make cts-sfa_tile`, runs/tile_route_fourth.rst (run 8) |
| tile global route | no overflow | none (655,001 um); after repair setup -11.4 ps at SS, hold -23.5 ps at FF | `make route-sfa_tile`, run 8 |
| tile detailed route | no violation | 0 after 8 iterations (58 min on 12 threads, peak 29.2 GB; route stage 1 h 6 min); routed and extracted setup +10.6 ps at SS, hold -25.3 ps at FF (TNS -3,438.8 ps), missed (no ECO stage) | `make route-sfa_tile`, run 8 |
| tile GDS | streamed | from the routed database of run 8, commit f87c556 | `make final-sfa_tile` (the tile's final source is 5_route) |
| top setup slack, placed, SS | no worse than -50 ps | -227.7 ps (TNS -1,039.4 ps), missed (run 6: -169.3 ps) | `make place-sfa_top`, runs/top_route_fourth.rst (run 9) |
| top clock tree | 30 ps at port registers | group means 1,017.5 to 1,111.8 ps at SS; setup -474.4 ps, hold -111.7 ps with no hold repair, missed | `make cts-sfa_top`, run 9, runs/top_cts_distribution.rst |
| top global route | no overflow | none (5 min 35 s, 2,651,083 um); setup -484.3 ps at SS, hold -124.0 ps at FF after slew repair; first attempts 662,478 and 8,521 | `make route-sfa_top`, run 9, runs/top_route_first.rst |
| top detailed route | no violation | 8 after 20 iterations (route stage 2 h 2 min on 12 threads, peak 36.5 GB): M4 spacing at the joint of each SRAM column; routed and extracted setup -563.4 ps at SS, hold -145.2 ps at FF, missed | `make route-sfa_top`, runs/top_route_fourth.rst (run 9) |
| top GDS | streamed | run 9, with the tile of run 8 merged; streamed by flow/stream_gds.py after the final stage stopped on the SRAM abstracts (fixed in commit 55b1ee9) | `make final-sfa_top`, runs/top_route_fourth.rst |
| tile utilization | 52% | 47.1% placed (sized for 52% after the tree and repair) | `make place-sfa_tile` |
| top utilization, blocks as placed area | 52% | 51.4% placed; die 912.5 x 456.6 um (2.0:1), core sized with a growth of 3.5 for the top's cells | `make place-sfa_top`, `make check-floorplan-sfa_top` (run 6: utilization passes, three AHB-Lite pins on SRAM straps fail) |
| channels between hard blocks | at most 12 um | 6.0, 6.0 and 10.0 um | `make floorplan-sfa_top` |
| SLVT share | at most 35% of cells | 0% (routed tile of run 8: LVT 36.8%, RVT 63.2%) | `make check-vt` |
| cells, tile and top's own | about 25,000 and 12,000 (estimates) | 72,301 and 16,789 at synthesis | `make synth-sfa_tile`, `make synth-sfa_top` |
| coverage | 90% of lines and branches | top 100% and 99.8%, tile 100% and 99.7% | `signoff run --only coverage` |
| mutants caught | 85% all, 70% control | top 93.3% and 90%, tile 90% and 80% | `signoff run --only mutants` |
| scan chains flushed | every chain | tile 4 of 4 (2,257 and 2,258 stages), top 9 of 9 (9,412 to 10,704 stages through the tiles, 196 on `hclk`), final netlists of tile run 8 and top run 9 | `make check-scan-sfa_tile`, `make check-scan-sfa_top` |
| tile whole sign-off run | SIGNOFF PASS | OPEN: 24 pass, among them gatesim, DRC, LVS, routing, IR drop, power (13.9 mW), equivalence, crossings and mutants; open slack (setup +10.6 ps at SS passes, hold -25.3 ps at FF on 201 endpoints), electrical (402 slew pins at SS, 5 unbuffered ports), clocks (port skew 52.97 ps against 50 ps, one clock pin 66.8 ps at TT) | `signoff run signoff/sfa_tile.toml --record` on run 8 (27 min 40 s), runs/tile_signoff_first.rst |
| top whole sign-off run | SIGNOFF PASS | started on run 9 and not finished when the session ended: in its first 45 min lock, size, design, bench, coverage, mutants, grid and placement pass; structure (17 unread inputs), equiv and rtl (the tiles' scan inputs), gatesim (8 of 16) and crossings (90 unlisted) fail; no row in runs/signoff.csv | `signoff run signoff/sfa_top.toml --record`, runs/top_route_fourth.rst |

The top's clock tree is a hand-built distribution to its clock gates, register regions and
SRAMs, padded from the port down, whose wires keep to the corridors between and beside the rows
of tiles. The tiles leave no horizontal routing layer free, so every wire between the two sides
of a tile must climb to a margin: placement gives each pin at a row's height on such a net a
buffer in the nearest margin (margin taps), after taking out global placement's buffers, which
stood on straight lines across the tiles, and before the repair, so that the repair buffers the
wires along the margins. The feeder's east-half stages, which global placement had left beside
the feeder, are spread over the margins midway along their rows. Together these took the top's
global-route overflow from 662,478 to none and setup after placement from -404.5 ps to
-228.0 ps (runs/top_route_first.rst, runs/top_route_second.rst); the merge's relays, midway
between each tile's margin stage and the east strip, took it to -169.3 ps (run 6). After the tree
the worst paths run from a feeder register's scan output into a moved relay (the chains are
stitched before the relays move), from `rst_n` to the reset synchronizer (the constraint counts
the tree's insertion into the bound), from the south tiles' free flags to the feeder and the SRAM
selects, and from the feeder's write data to `u_sram_ref1`. The tile is about 2.9 times the
requirements' cell estimate; LANES = 9 is the smallest lane count that meets the throughput (8
lanes need 11 groups, 176,000 subfields per second). The records in `runs/` give the causes and
figures, `signoff/pending` the open items that are the project's own, and the design review in
`doc/` each finding with its test.

Known weaknesses of the verification: the bench checks 8 or 9 peaks per tile rather than every
offset's score, so a fault in one lane shows only through a checked peak beside that lane; the runs
place one beside every lane of every tile in some group before the last. The one branch that no run
reaches is the reference fill's wait for the read grant, which never occurs at nine lanes. Two top
and seven tile mutants survive; each was argued to change no output, or only subfield SRAM reads
that no output uses, but none was proved so by a tool. After a compute reset the first status
snapshot may show every tile busy, and after a fabric reset DONE_COUNT and LAST_ID read 0 until the
first capture arrives; the bench accepts both, and the interfaces document states both (section
Control registers); no test checks either. The
top's scan check runs two-state in Verilator, so an unknown value there shows only as a mismatch.
The reset tests run each reset at its minimum length alone and with the other, read the registers
in the first cycle after each release and sweep both resets over every cycle of the configuration
crossing, but the compute copy of SCORE_MIN is checked after only one crossing phase (it shows only
through the low-score flag of a record), a fabric reset during an AHB-Lite data phase or wait
state is not tested (the interfaces document does not say what happens to that transfer), and each
sign-off run draws one random start state per test.

## Tools

The project needs these tools on the path, as the machine image installs them:

- `signoff` 1.6, the project's sign-off command (`signoff help`). Only its SIGNOFF PASS counts as
  signed off.
- Yosys 0.69 with `read_slang`, OpenROAD 26Q2 and the OpenROAD-flow-scripts ASAP7 platform in
  `$FLOW_HOME/platforms/asap7`, which the scripts read in place.
- Verilator 5.046, Icarus Verilog 13, KLayout 0.30, GNU make, Python 3 and ImageMagick.

## Use

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs `signoff run --only lock,design,bench,coverage,mutants` for both levels, the tile flow
through placement with the floorplan and scan check, and `signoff run --early` on the placed tile and
the synthesized top. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, the tile's views, a whole `signoff run` of each level, then every own check below |
| `make bench` | every run of the top testbench, as sign-off runs it |
| `make lanes` | the tile alone at LANES = 7, 9, 11 and 12 against the model |
| `make place-sfa_tile`, `make place-sfa_top` | synthesis, scan swap, floorplan, power grid and placement of a level |
| `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | clock tree, routing, repair on the routed database, fill and GDS |
| `make picture-LEVEL`, `make congestion-picture-LEVEL` | the GDS's routing layers, and the global route's overflow over the placement, as small pictures |
| `make views-sfa_tile` | the tile's abstract and its slow, typical and fast timing views, one session each |
| `make check-floorplan-LEVEL`, `make check-rf-distance` | floorplan and scan targets, register-file read distance |
| `make check-reset-x`, `make check-latency`, `make check-vt` | four-state reset run, gather and subfield latency, Vt mix |
| `make check-scan` | traces every scan chain of both levels and flushes a pattern through each in gate-level simulation |
| `make check-flat-timing` | OpenSTA on the top with all eight tile netlists and their SPEFs, both modes, SS and FF |
| `make check-clocks` | insertion delay, spread and skew of each level's clocks, and each tile's clock pin against the top's registers |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode of both levels, from the final databases, into `build/handoff` (the top's timing models rest on the SRAMs' typical-only views and are marked as estimates) |

The checks that read layout take the final netlists, databases and SPEFs by default, and make
variables name others. They never start a flow stage themselves.

`build/` is a scratch folder. Point it at a cache folder by hand (`ln -s /var/cache/sfa build`) to
keep it out of the checkout; every result can be rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model, testbenches and behavioural cell and SRAM models for our own simulations |
| `tests/` | the project's own check benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `mk/` | make rules |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interfaces, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
