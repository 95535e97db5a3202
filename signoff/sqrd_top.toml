include = "signoff/sqrd_top.limits.toml"
design = "designs/sqrd_top.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/sqrd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_top_shift.sdc"]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan chains, 40% each way in both modes
[[timing.port]]
name = ["scan_in"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 40]

# functional ports in shift, at their functional shares of the shift period
[[timing.port]]
name = ["est_*", "det_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["H*", "irq"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan_mode bypasses the reset synchronizer in shift
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0, 40]

[files]
synth = "build/sqrd_top/1_synth.v"
odb = "build/sqrd_top/6_final.odb"
gds = "build/sqrd_top/6_final.gds"

# buffer SRAMs, with a model that writes plainly instead of ORing
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the hardened tile, eight copies in one row
[[macro]]
name = "sqrd_tile"
lef = "build/sqrd_tile/sqrd_tile.lef"
gds = "build/sqrd_tile/6_final.gds"
lib = { slow = "build/sqrd_tile/sqrd_tile_ss.lib", typical = "build/sqrd_tile/sqrd_tile_tt.lib", fast = "build/sqrd_tile/sqrd_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the floorplan and placement stages"

# compute reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the three-stage reset synchronizer"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_cfg.request_toggle", "u_cdc_cfg.acknowledge_toggle", "u_cdc_cfg.waiting", "u_cdc_status.request_toggle", "u_cdc_status.acknowledge_toggle"]
reason = "request and acknowledge levels of the two handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_cfg.hold_data", "u_cdc_status.hold_data", "u_cdc_status.hold_event", "u_cdc_status.hold_phase"]
reason = "data held until the other side has taken it, loaded only on a synchronized request"
