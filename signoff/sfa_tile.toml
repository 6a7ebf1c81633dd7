include = "signoff/sfa_tile.limits.toml"
design = "designs/sfa_tile.json"

[files]
synth = "build/flow/sfa_tile/1_synth.v"
odb = "build/flow/sfa_tile/final.odb"
gds = "build/flow/sfa_tile/final.gds"

# Port budgets of the tile, from the top floorplan: every tile port has a flop beside its
# pin, and the top keeps 600 ps of each cycle for its wires, muxes and registers.
[[timing.port]]
name = ["px_*", "rec_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/sfa_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfa_tile_shift.sdc"]

# The tile's bench is the top's, so the top's SRAMs need their models here
[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/cells/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"
