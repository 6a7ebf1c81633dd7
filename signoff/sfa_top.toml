include = "signoff/sfa_top.limits.toml"
design = "designs/sfa_top.json"

[files]
synth = "build/flow/sfa_top/1_synth.v"
odb = "build/flow/sfa_top/final.odb"
gds = "build/flow/sfa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfa_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/cells/fakeram7_256x256.sv"]

# The tile is hardened on its own and placed here eight times
[[macro]]
name = "sfa_tile"
lef = "build/flow/sfa_tile/views/sfa_tile.lef"
gds = "build/flow/sfa_tile/views/sfa_tile.gds"
lib = { slow = "build/flow/sfa_tile/views/sfa_tile_ss.lib", typical = "build/flow/sfa_tile/views/sfa_tile_tt.lib", fast = "build/flow/sfa_tile/views/sfa_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"
