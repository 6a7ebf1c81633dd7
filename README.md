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

![placed tile](runs/sfa_tile_place.png) ![placed top](runs/sfa_top_place.png)

The placed tile (127.9 x 168 um): west strip with the loader, the register-file band with its nine
read ports, nine lane strips, and the score unit, peak fit and gather in the east strip. The placed
top (894.8 x 448.2 um): two rows of four slices, each two stacked SRAMs beside a tile.

## Status

The design is not signed off. RTL, testbench, constraints and the flow through placement exist for
both levels, and the tile also has its clock tree. Routing, GDS, views for hand-off and a whole
`signoff run` do not exist yet. Every figure below names the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 210,000 subfields/s | 213,010 (tile period 37,557 cycles) | testbench `+test=workload` |
| subfield latency | constant | 37,055 cycles for every subfield | testbench `+test=rated`, `make check-latency` |
| gather path | at most 10 cycles | 9, 9, 9, 10 cycles (beats 0 to 3) | `make check-latency` |
| register-file read distance | 20 um | 10.6 um worst lane | `make check-rf-distance` |
| tile setup slack, placed, SS | no worse than -50 ps | -7.2 ps (TNS -16.3 ps) | `make place-sfa_tile` |
| tile after the clock tree | 0 ps | setup +2.3 ps at SS, hold +7.0 ps at FF | `make cts-sfa_tile` |
| top setup slack, placed, SS | no worse than -50 ps | -735 ps (TNS -563.8 ns), missed | `make place-sfa_top`, before commit eac4ca2 |
| top global route | no overflow | 284,435 overflow, missed | trial global route of the placed top |
| tile utilization | 52% | 47.1% placed (sized for 52% after the tree and repair) | `make place-sfa_tile` |
| top utilization, blocks as placed area | 52% | 53.1% placed, die 894.8 x 448.2 um (2.0:1) | `make place-sfa_top` |
| channels between hard blocks | at most 12 um | 6.0, 6.0 and 10.0 um | `make floorplan-sfa_top` |
| SLVT share | at most 35% of cells | 0% | `make check-vt` |
| cells, tile and top's own | about 25,000 and 12,000 (estimates) | 72,301 and 11,923 at synthesis | `make synth-sfa_tile`, `make synth-sfa_top` |
| mutants caught (top bench) | 85% all, 70% control | top 93.3% and 85%, tile 86.7% and 75% | `signoff run --only mutants` |
| setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | |

The top misses its placement target because its worst paths crossed the 895 um die in one cycle
(merge, reset, far SRAM writes, job start). Commit eac4ca2 adds a register stage on each of them; the
top has not been placed again since. The global route of the top overflows over the tiles, where no
horizontal layer is free, and placement regions per slice are the next step. The tile is about 2.9
times the requirements' cell estimate; LANES = 9 is the smallest lane count that meets the
throughput (8 lanes need 11 groups, 176,000 subfields per second). Detailed routing of the tile did not
converge on its first try. The records in `runs/` give the causes and figures, `signoff/pending` the
open items that are the project's own, and the design review in `doc/` each finding with its test.

Known weaknesses of the verification: the status crossing is not swept cycle by cycle in the reset
runs, the bench checks 6 to 8 peaks per tile rather than every offset, and four top and nine tile
mutants survive (three were shown to change no output).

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

It runs `signoff run --only lock,design,bench,mutants` for both levels, the tile flow through
placement with the floorplan and scan check, and `signoff run --early` on the placed tile and the
synthesized top. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top testbench, as sign-off runs it |
| `make lanes` | the tile alone at LANES = 7, 9, 11 and 12 against the model |
| `make place-sfa_tile`, `make place-sfa_top` | synthesis, scan swap, floorplan, power grid and placement of a level |
| `make cts-sfa_tile`, `make route-sfa_tile`, `make final-sfa_tile` | clock tree, routing, fill and GDS (routing has not yet run to the end) |
| `make check-floorplan-sfa_tile`, `make check-rf-distance` | floorplan and scan targets, register-file read distance |
| `make check-reset-x`, `make check-latency`, `make check-vt` | four-state reset run, gather and subfield latency, Vt mix |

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
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
