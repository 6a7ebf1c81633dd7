include = "signoff/sfa_top.limits.toml"
design = "designs/sfa_top.json"
# The top reads eight tiles and 16 SRAMs flat: its tools get three times the default time-outs.
patience = 3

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

# The tile is hardened on its own and placed here eight times. Its timing models come
# from the routed tile (make signoff-views-sfa_tile); the top's stages used the models
# of the tile's clock-tree database, whose tree latency is about 40 ps longer.
[[macro]]
name = "sfa_tile"
lef = "build/flow/sfa_tile/views/sfa_tile.lef"
gds = "build/flow/sfa_tile/final.gds"
lib = { slow = "build/flow/sfa_tile/views_final/sfa_tile_slow.lib", typical = "build/flow/sfa_tile/views_final/sfa_tile_typical.lib", fast = "build/flow/sfa_tile/views_final/sfa_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Port budgets in shift mode: the functional budgets again, and the tester's 4 ns on each side of
# the 10 ns cycle for the scan ports. In functional mode the scan inputs carry the west budget.
[[timing.port]]
name = ["sf_*", "ref_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["px_*", "rec_*"]
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Inputs that the AHB-Lite slave never reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
  "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
  "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read; the writable registers (CTRL, SCORE_MIN) hold bits 15 to 0, and the others ignore writes (Interface, Control registers)"

# CLOCK-DOMAIN CROSSINGS
# Toggle handshakes of the configuration (hclk to clk) and status (clk to hclk) crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "a request and an acknowledge level each, toggled once a transfer and taken through two flops"

# Held words: loaded one cycle before the request toggles, and taken only when the
# synchronized request differs from the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held", "u_status_cdc.held"]
to = ["u_cfg_cdc.config_out", "u_status_cdc.status_out"]
reason = "held stable from a cycle before the request toggles until the acknowledge returns; the receiving register is enabled by the synchronized request"

# Scan inputs, untimed for setup in functional mode, where scan_en holds every scan flop
# on its D input
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan data: with scan_en at 0 no scan input reaches a register's state, as the equivalence checks at scan_en = 0 show; shift mode times these paths against the tester's period"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
modes = ["func"]
reason = "asynchronous compute reset: asserted at once on both stages' clear pins, released through two flops on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.meta"]
modes = ["func"]
reason = "the fabric reset as the compute side sees it, through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n_core"]
to = ["u_compute_reset_sync.meta"]
modes = ["func"]
reason = "the compute reset as the fabric side sees it, through a two-flop synchronizer on hclk"

# The same resets in shift mode, which leaves them free: the tester holds them inactive while
# it shifts, and each still reaches its synchronizer alone (no scan chain ends on a first stage)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
modes = ["shift"]
reason = "asynchronous compute reset, held inactive by the tester during shift: asserted at once on both stages' clear pins, released through two flops on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.meta"]
modes = ["shift"]
reason = "the fabric reset, held inactive by the tester during shift, as the compute side sees it, through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n_core"]
to = ["u_compute_reset_sync.meta"]
modes = ["shift"]
reason = "the compute reset, held inactive during shift, as the fabric side sees it, through a two-flop synchronizer on hclk"
