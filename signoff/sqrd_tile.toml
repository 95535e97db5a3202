include = "signoff/sqrd_tile.limits.toml"
design = "designs/sqrd_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_tile_shift.sdc"]

# chain, 40% each way
[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["chain_out_*"]
modes = ["func"]
output_pct = [0, 40]

# result port, 65% each way
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = ["res_valid", "res_last", "res_data"]
modes = ["func"]
output_pct = [0, 65]

# synchronous reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 40]

# functional ports in shift, at their functional shares of the shift period
[[timing.port]]
name = ["chain_in_*", "rst_n"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["chain_out_*"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["res_ready"]
modes = ["shift"]
input_pct = [0, 65]

[[timing.port]]
name = ["res_valid", "res_last", "res_data"]
modes = ["shift"]
output_pct = [0, 65]

# scan chains, 40% each way in both modes
[[timing.port]]
name = ["scan_in"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 40]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[files]
synth = "build/sqrd_tile/1_synth.v"
odb = "build/sqrd_tile/6_final.odb"
gds = "build/sqrd_tile/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the floorplan and placement stages"

# the top's SRAMs, met only in the top bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# tile abstract and models, committed with their generator's header
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# spare cell map, committed with its generator's header
[[rebuilt]]
committed = "views/sqrd_tile_spares.csv"
built = "build/views/sqrd_tile_spares.csv"
