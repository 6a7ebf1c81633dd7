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

The routed top of run 20 (912.1 x 456.8 um) shows M2 to M7 from its GDS, with the M7 straps in purple over the eight tiles and their SRAM columns. The routed tile's GDS (run 11) shows M2 to M6 (blue, orange, green, red, yellow), drawn by
`make picture-sfa_tile` (flow/gds_image.py, 480 pixels wide). The placed tile (127.9 x 168 um): west strip with the loader, the register-file band with its nine
read ports, nine lane strips, and the score unit, peak fit and gather in the east strip. The placed
top of run 6 (912.5 x 456.6 um, runs/top_route_third.rst): two rows of four slices, each two
stacked SRAMs beside a tile, the feeder (west) and merge (east) fences, and in the margins the
feeder's east-half stages and the merge's relays.

## Status

The tile is signed off at this commit; the top is not. RTL, testbench, constraints and the flow
to GDS exist for both levels, and `make final-sfa_tile final-sfa_top` builds both from an empty
folder. At this commit both have been built that way to their GDS in one session (tile run 15,
top run 20, runs/top_route_hold.rst); the tile's whole sign-off run reads SIGNOFF PASS, and no
whole sign-off run of the top has been made.

The tile (run 13; runs 14 and 15 repeat it from an empty folder with a byte-identical picture,
and run 15's whole sign-off run passes again with the same figures, runs/top_route_hold.rst)
routes with no violation; its ECO
stage swaps 23 cells between LVT and RVT and puts a `BUFx2` in the place of the `BUFx4` that
drives `scan_en`, on the same vias (`make check-eco-vias`), without changing a wire; the GDS is
streamed from the ECO database. A whole sign-off run (48.3 minutes) reads SIGNOFF PASS: setup
+6.7 ps at SS, and shift-mode hold from `scan_en`, the least hold, +4.6 ps at SS, +6.5 ps at TT
and +2.3 ps at FF (runs/tile_eco_scan_enable.rst).

The feeder mend of commit 319be2d changed the top's netlist, and shift mode now times hold from
`scan_en` at the scan flops of both clocks (before, the false hold between the clocks hid it at
chain 8's 196 flops on `hclk`; `make report-shift-crossings` lists every port with paths between
the clocks, and only `hresetn`, into its synchronizer, and `scan_en` have any). Top run 20 is the
current RTL, constraints and flow, built from an empty folder with tile run 15: setup -490.1 ps
at SS after placement (`ref_ready` through its reset gate, finding D14) and -495.2 ps after the
tree, hold -109.4 ps at FF, as in runs 18 and 19. The route stage repairs hold on the global
routes ahead of its one detailed route (11,446 cells; hold -0.2 ps at FF and `scan_en` hold
+9.8 ps at FF on the global routes), and routes with no violation in five iterations. Routed and
extracted, after the ECO stage's threshold swaps, the top misses setup by 454.5 ps at SS (TNS
-56,433.6 ps) and hold by 32.0 ps at FF, with 242 pins over the slew limit at SS; shift-mode hold
from `scan_en` reads +17.4 ps at the worse corner in the flow's view. The GDS is streamed from
the ECO database. The repair stage, which buffered hold on the routed database and routed the
changed nets a second time, is out of the build and stays in the tree (`make repair-sfa_top`);
it ran last at commit 5759628 on top run 19 (hold -31.1 ps at FF, setup -499.5 ps at SS, 15 slew
pins on run 17). No whole sign-off run of the top has finished on any run. The top's clock tree
(D1), the merge margins' clock-pin slew (D19), the ready gate of `ref_ready` (D14) and the setup,
hold and slew misses remain. On run 20 sign-off's single-check runs pass lock, size, structure,
equivalence, RTL, crossings, levels, corners, parasitics, constrained, sdc, placement, the power
grid and power, and fail slack (setup -454.5 ps at SS, hold -41.7 ps at SS and -27.9 ps at FF,
pulse width -29.3 ps), electrical (242 slew pins at SS), clocks (clock slew 423.1 ps at the merge
margins' registers, D19) and exceptions (the two bounds of the `scan_en` launch against the other
clock in shift match no path); DRC, LVS, gate-level simulation, macros, routing and IR drop were
not run to the end on it.
Every figure below names the run that made it.

Runtime on this machine (15 cores, 47 GB), from the stages' own time records of runs 15 and 20,
built together from an empty folder by `make -k -j3 final-sfa_top`: the tile 76.5 minutes from
synthesis to the views of the routed tile (69.5 of them routing on run 14), the top 57 minutes
from synthesis to the clock tree beside the tile's route (11 of them for the power grid, 24 for
global placement and 16 for detailed placement), then, once the tile's views are written, 98.7
minutes of route stage on 12 threads (36.6 GB), 1.1 of ECO and 22.5 of final stage: about 3 h
from an empty folder to the top's GDS. Run 19 took 124.4 minutes of route stage and 82.8 of
repair stage in place of the route stage, and run 14 47.6 minutes of final stage. The tile's whole sign-off run takes 20 to 58
minutes; a top sign-off run, which has not yet finished in one piece, more than 1 h 45 min. A top
detailed route holds up to 37 GB and a top sign-off run up to 40 GB, so neither can run beside
the other.

The RTL was frozen at commit eac4ca2. Since then `rtl/` has changed twice: in commit 660f8b7 for
review finding D2 (the status flags' return stage), and in commit 319be2d for the failing test
`+test=status_edge` (for one `clk` cycle after a stream's last beat STATUS named the next queued
tile instead of the one just written). After the second, every bench run, `make check-latency` and
`make check-reset-x` pass. A later change to `rtl/` needs a reason from a report, a review finding
or a failing test, named in its commit.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 210,000 subfields/s | 213,004 (tile period 37,558 cycles) | testbench `+test=workload`, commit 319be2d |
| subfield latency | constant | 37,055 cycles for every subfield | testbench `+test=rated`, `make check-latency` |
| gather path | at most 10 cycles | 9, 9, 9, 10 cycles (beats 0 to 3) | `make check-latency` |
| register-file read distance | 20 um | 10.6 um worst lane | `make check-rf-distance` |
| tile setup slack, placed, SS | no worse than -50 ps | -7.2 ps (TNS -16.3 ps) | `make place-sfa_tile`, run 8 |
| tile after the clock tree | 0 ps | setup +2.1 ps at SS, hold +14.9 ps at FF; 2,498 hold buffers (3,148 in run 8, 9,968 with the chains stitched before the tree) | `make cts-sfa_tile`, runs/tile_route_sixth.rst (run 11; run 12 repeats it exactly) |
| tile global route | no overflow | none; after repair setup -11.5 ps at SS, hold +9.7 ps at FF (240 hold buffers there) | `make route-sfa_tile`, run 11 |
| tile detailed route | no violation | 0 after 9 iterations (route stage 80.8 min on 12 threads beside the top's stages, peak 28.4 GB); routed and extracted setup +6.7 ps at SS, hold +0.1 ps at FF | `make route-sfa_tile`, run 11; run 12 repeats its figures |
| tile ECO and GDS | no violation | no wire changed: 3 slew drivers to LVT (slew pins at SS 6 to 0; 154 in run 10), 20 hold cells to RVT, and the `scan_en` port buffer from BUFx4 to BUFx2 (run 13); setup +6.7 ps at SS, hold +3.1 ps at FF; GDS from 5_eco, 77,343 cells | `make eco-sfa_tile`, `make final-sfa_tile`, runs/tile_route_sixth.rst, runs/tile_eco_scan_enable.rst |
| top setup slack, placed, SS | no worse than -50 ps | -490.1 ps (TNS -3,707.2 ps), missed: `ref_ready` through its reset gate placed in the far corner (D14); run 12, on the RTL before commit 319be2d, -340.8 ps | `make place-sfa_top`, runs 18 and 19 |
| top clock tree | 30 ps at port registers | registers 828.3 to 1,320.2 ps at SS (mean 1,161.1 ps); setup -495.2 ps, hold -109.4 ps at FF with no hold repair, missed; on run 14 (RTL before commit 319be2d) the port registers stood up to 165.1 ps from the mean at SS once routed, and the tiles' clock pins 12.0 to 22.0 ps from it with the routed tile's models (`make check-clocks` passes there) | `make cts-sfa_top`, runs 18 and 19; `make check-clocks` on run 14, runs/top_cts_distribution.rst, runs/top_repair_second.rst |
| top global route | no overflow | run 20: none; on the routed tile's models setup -501.5 ps at SS after the slew repair and hold -191.6 ps at FF before the hold step; after it (11,446 cells, no old cell moved) hold -0.2 ps at FF and -17.7 ps at SS, setup -500.9 ps at SS | `make route-sfa_top`, runs/top_route_hold.rst |
| top detailed route | no violation | run 20: 0 after 5 iterations (route stage 98.7 min on 12 threads, peak 36.6 GB); routed and extracted setup -454.5 ps at SS (TNS -56,473.3 ps), hold -32.0 ps at FF (TNS -4,196.6 ps), missed | `make route-sfa_top`, runs/top_route_hold.rst |
| top ECO and GDS | threshold swaps | run 20: 140 slew drivers to LVT (slew pins at SS 290 to 242), 38 hold cells to RVT with no change in the worst hold; setup -454.5 ps at SS, hold -32.0 ps at FF, missed; GDS from 5_eco | `make eco-sfa_top`, `make final-sfa_top`, runs/top_route_hold.rst |
| top repair on the routed database (`make repair-sfa_top`, out of the build) | hold met, setup kept | last run at commit 5759628 on run 19: 10,006 buffers, 14,768 nets routed again (stage 82.8 min, 38.5 GB); routed and extracted hold -31.1 ps at FF, setup -499.5 ps at SS; on run 17 (RTL before commit 319be2d) 15 slew pins at SS | runs/top_scan_enable_hclk.rst, runs/top_repair_second.rst |
| tile utilization | 52% | 47.1% placed (sized for 52% after the tree and repair) | `make place-sfa_tile` |
| top utilization, blocks as placed area | 52% | 51.4% placed; die 912.1 x 456.8 um (2.0:1), core sized with a growth of 3.5 for the top's cells | `make place-sfa_top`, `make check-floorplan-sfa_top` (run 11: utilization passes, six AHB-Lite pins on SRAM straps fail) |
| channels between hard blocks | at most 12 um | 6.0, 6.0 and 10.0 um | `make floorplan-sfa_top` |
| SLVT share | at most 35% of cells | 0% (routed tile of run 11: LVT 36.7%, RVT 63.3%) | `make check-vt` |
| cells, tile and top's own | about 25,000 and 12,000 (estimates) | 72,301 and 16,789 at synthesis | `make synth-sfa_tile`, `make synth-sfa_top` |
| coverage | 90% of lines and branches | top 100% and 99.8%, tile 100% and 99.7% | `signoff run --only coverage` at commit 319be2d (top), the whole run of tile run 12 |
| mutants caught | 85% all, 70% control | top 93.3% and 90% (commit 319be2d, the same four survivors as before), tile 90% and 80% (the whole run of tile run 12) | `signoff run --only mutants` |
| scan chains flushed | every chain | tile 4 of 4 (2,257 and 2,258 stages, final netlist of tile run 13; 2,514 shift cycles, 325 s in Icarus); top 9 of 9 on the final netlists of run 20 (9,618 to 10,072 stages through the tiles, 196 on `hclk`; 10,328 shift cycles, 4.4 min in Verilator), and of runs 14 and 17 before it (run 12's failed on the scan outputs driven twice, D18) | `make check-scan-sfa_tile`, `make check-scan-sfa_top` |
| `scan_en` in shift mode | timed, no negative slack | tile: hold at sign-off +4.6 ps at SS, +6.5 ps at TT, +2.3 ps at FF, setup +3,252.7 ps at SS (runs 13 and 15); top, at the scan flops of both clocks (chain 8's hold from `scan_en` was not timed before: 'No paths found' at its first flop, +708.7 ps on run 19's placed top after the change): run 20, route stage's `scan_en` step on the global routes from -51.7 ps at FF and -117.2 ps at SS to +9.8 and +38.4 ps; routed and after the ECO stage +17.4 ps at the worse corner, setup +4,358.8 ps, in the flow's view; not read by sign-off | `signoff run` on tile runs 13 and 15, runs/tile_eco_scan_enable.rst; `make route-sfa_top`, `make eco-sfa_top`, `make report-shift-crossings`, runs/top_route_hold.rst, runs/top_scan_enable_hclk.rst |
| tile whole sign-off run | SIGNOFF PASS | PASS: 28 checks pass (6 not applicable), among them slack (setup +6.7 ps at SS, hold +2.3 ps, the worst being shift-mode hold from `scan_en` at FF), electrical, clocks, sdc, constrained, exceptions, crossings, gatesim, DRC, LVS, routing, IR drop, power (13.9 mW), equivalence, coverage and mutants | `signoff run signoff/sfa_tile.toml` on tile run 15 (22 min; run 13 with `--record`, 48.3 min), runs/top_route_hold.rst, runs/tile_eco_scan_enable.rst |
| top whole sign-off run | SIGNOFF PASS | not made; `--only` runs on run 20 (current RTL, constraints and flow): lock, size, structure (7 of 7), equiv, rtl, crossings (13 of 13, once the reset crossings were listed for shift mode too), levels, corners, parasitics, constrained, sdc, placement, grid and power pass; slack fails (setup -454.5 ps at SS on 687 endpoints, merge margin 4's pixel registers into their relays, D19; `ref_ready` output -118.9 ps, D14; hold -41.7 ps at SS from `ref_data[167]` and -27.9 ps at FF on a scan link into merge margin 6; pulse width -29.3 ps at SS on 5 merge margin clock pins, D19) and electrical fails (242 slew pins at SS); clocks fails (clock slew 423.1 ps at TT, 254 merge margin clock pins over 60 ps, D19) and exceptions fails (the two `scan_en` cross-launch bounds of the shift SDC match no path); constrained and sdc pass; drc, lvs, gatesim, macros, routing and ir were not run to the end on run 20 (the out-of-memory killer stopped the layout run); flat timing has not run since run 14; no row in runs/signoff.csv | `signoff run signoff/sfa_top.toml --only ...`, runs/top_route_hold.rst |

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
between each tile's margin stage and the east strip, took it to -169.3 ps (run 6). In run 11
the chains are stitched again after placement, the reset bound counts from the pin, and the
status flags reach the feeder through a return stage midway along the row, so the worst paths
after the tree run from the feeder's job bits in the half-stage boxes into tiles 3 and 7, from
`ref_ready`'s register through its reset gate in the far corner (D14), and, for hold, along scan
links between clock groups (D13). The tile is about 2.9 times the
requirements' cell estimate; LANES = 9 is the smallest lane count that meets the throughput (8
lanes need 11 groups, 176,000 subfields per second). The records in `runs/` give the causes and
figures, `signoff/pending` the open items that are the project's own, and the design review in
`doc/` each finding with its test.

Known weaknesses of the verification: the bench checks 8 or 9 peaks per tile rather than every
offset's score, so a fault in one lane shows only through a checked peak beside that lane; the runs
place one beside every lane of every tile in some group before the last. The one branch that no run
reaches is the reference fill's wait for the read grant, which never occurs at nine lanes. Four top
and seven tile mutants survive, the same ones as before the fabric-reset test of the AHB-Lite
transfers (a functional sign-off run of the top with the bench of commit 3c295a2, and tile run
11's sign-off run). The seven
tile survivors were argued to change no output, or only subfield SRAM reads that no output uses.
Each of the four top survivors was applied by hand to a copy of the RTL, and every top output,
sampled each cycle in all eight bench runs, matched the clean design's. With bit 1 of the score
divider's count inverted, the count still reaches 15 on the sixteenth busy cycle. A score-store
entry written while `write` is low takes its held score one cycle late and keeps it until the
next score, at least seven cycles away, and the fit reads the store only after all 81 scores. A
fill position bit forced at start is reloaded in the place state before any write. The score
term `sum_ii_q` loaded in every busy cycle copies a value that changes only with the next job.
None was proved equivalent by a formal tool. On top run 14 the sign-off checks drc, lvs, ir,
gatesim, routing and size did not run to the end; the last figures of those come from run 9.
`make check-clocks` passes on top run 14 with the routed tile's models (the tiles' clock pins 12.0
to 22.0 ps from the registers' mean at SS, 16.4 to 25.0 ps at FF) and fails with the clock-tree
models that the top's stages use (53.6 to 68.3 ps); it reports the top's port registers without
a limit, and the worst stands 165.1 ps from the mean at SS. The tile's ECO stage aims at 6 ps of hold margin for the top's flat
timing and reached +3.1 ps in the flow's view of run 11 (+6.2 ps at sign-off). Shift-mode hold from `scan_en` on tile run 13 has only +2.3 ps at FF at sign-off (+4.6 ps at SS), below that margin, and the flow's own view of it reads -10.7 ps, so only sign-off's figure shows it met. After a compute reset the first status
snapshot may show every tile busy, and after a fabric reset DONE_COUNT and LAST_ID read 0 until the
first capture arrives; the bench accepts both, and the interfaces document states both (section
Control registers); no test checks either. The
top's scan check runs two-state in Verilator, so an unknown value there shows only as a mismatch.
The reset tests run each reset at its minimum length alone and with the other, read the registers
in the first cycle after each release and sweep both resets over every cycle of the configuration
crossing, and start a fabric reset in every cycle of an AHB-Lite write, a write held behind a
crossing, a read and an erroneous write (`+test=reset_ahb`; the interfaces document, section Where
requests meet, states that the transfer is abandoned). The compute copy of SCORE_MIN is checked
after only one crossing phase (it shows only through the low-score flag of a record), and not at
all after an abandoned write. `hreadyout` and `hresp` take the fabric reset at the first `hclk`
edge, as a synchronous reset, so a reset asserted in a wait state shows for up to one cycle on
the bus, and `hrdata` is not reset. The two clocks keep one phase in every test but `+test=status_edge`, which stretches one `hclk` cycle by 1 ns to move it against `clk`, and each sign-off
run draws one random start state per test.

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
| `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | clock tree, routing (at the top with a hold repair on the global routes ahead of the detailed route), threshold swaps and a weaker `scan_en` port buffer on the routed database (no wire changed), fill and GDS from the ECO database |
| `make repair-LEVEL` | slew, hold and `scan_en` hold buffers on the ECO database, the changed nets routed again; out of the build, last run at commit 5759628 (top run 19) |
| `make picture-LEVEL`, `make congestion-picture-LEVEL` | the GDS's routing layers, and the global route's overflow over the placement, as small pictures |
| `make views-sfa_tile` | the tile's abstract and its slow, typical and fast timing views, one session each |
| `make check-floorplan-LEVEL`, `make check-rf-distance` | floorplan and scan targets, register-file read distance |
| `make check-reset-x`, `make check-latency`, `make check-vt`, `make check-eco-vias` | four-state reset run, gather and subfield latency, Vt mix, the ECO stage's via rule on the tile's routed port buffer |
| `make check-scan` | traces every scan chain of both levels and flushes a pattern through each in gate-level simulation |
| `make check-flat-timing` | OpenSTA on the top with all eight tile netlists and their SPEFs, both modes, SS and FF |
| `make check-clocks` | insertion delay, spread and skew of each level's clocks, and each tile's clock pin against the top's registers |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode of both levels, from the final databases, into `build/handoff` with a README of checksums; the top's models read the tile's hand-off models, and rest on the SRAMs' typical-only views, so they are marked as estimates (built from tile run 11 and top run 14, one openroad session of about 2 minutes per level and corner) |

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
