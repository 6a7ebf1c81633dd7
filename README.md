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

![placed tile](runs/sfa_tile_place.png)

The placed tile (127.9 x 168 um): west strip with the loader, the register-file band with its nine
read ports, nine lane strips, and the score unit, peak fit and gather in the east strip.

## Status

The design is not signed off. RTL, testbench, constraints and the flow through placement exist for
both levels; clock trees, routing, GDS and a whole `signoff run` do not yet. Every figure below names
the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 210,000 subfields/s | 213,015 (tile period 37,556 cycles) | testbench `+test=workload` |
| subfield latency | constant | 37,053 cycles for every subfield | testbench `+test=rated`, `make check-latency` |
| gather path | at most 10 cycles | 8, 8, 8, 9 cycles (beats 0 to 3) | `make check-latency` |
| register-file read distance | 20 um | 10.6 um worst lane | `make check-rf-distance` |
| tile setup slack, placed, SS | within 50 ps at placement | PENDING | `make place-sfa_tile` |
| top setup slack, placed, SS | within 50 ps at placement | PENDING | `make place-sfa_top` |
| tile utilization | 52% | 46.5% placed (sized for 52% after the tree and repair) | `make place-sfa_tile` |
| top utilization | 52% | PENDING | `make place-sfa_top` |
| SLVT share | at most 35% of cells | 0% | `make check-vt` |
| tile cells | about 25,000 (estimate) | 72,301 at synthesis | `make synth-sfa_tile` |
| mutants caught | 85% all, 70% control | 86.7%, 90% (top) | `signoff run --only mutants` |
| setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | |

What is open is listed in `signoff/pending` and in the closing sections of
`doc/specification.rst`.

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
