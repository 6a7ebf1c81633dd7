include = "signoff/sfa_tile.limits.toml"
design = "designs/sfa_tile.json"

[files]
synth = "build/flow/sfa_tile/1_synth.v"
odb = "build/flow/sfa_tile/final.odb"
gds = "build/flow/sfa_tile/final.gds"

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
