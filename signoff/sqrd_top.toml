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
reason = "rst_n is asynchronous at the pin and enters the two-stage reset synchronizer, whose output a third register delays for the compute domain"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_cfg.request_toggle", "u_cdc_cfg.acknowledge_toggle", "u_cdc_cfg.request", "u_cdc_cfg.u_sync_waiting.data_in", "u_cdc_status.request_toggle", "u_cdc_status.acknowledge_toggle"]
reason = "request and acknowledge levels of the two handshakes, and the compute side's request and waiting levels (the waiting register takes the name of the synchronizer input that it drives), each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_cfg.hold_answer"]
to = ["u_cdc_cfg.request", "u_cdc_cfg.u_sync_waiting.data_in"]
reason = "hold_answer is loaded at the same HCLK edge as request_toggle and read in clk only in the cycle that the synchronized toggle marks a new set, two clk stages later; it falls only after the synchronized compute request falls, which the compute side drops only after that cycle or in its own reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_cfg.hold_data", "u_cdc_status.hold_data", "u_cdc_status.hold_event", "u_cdc_status.hold_phase"]
reason = "data held until the other side has taken it: loaded only when the last transfer is acknowledged and never while its own domain is in reset, and captured only on a synchronized request; the minimum low times of both resets (interface specification, section Resets) cover a capture in flight in the other domain and, for HRESETn with rst_n low, the compute domain's entry into reset"

# AHB-Lite outputs of a zero-wait slave (interface specification, register map)
[[allow]]
what = "constant_output"
names = ["HREADYOUT", "HRESP"]
reason = "the register block has zero wait states and never answers with an error: HREADYOUT is always 1 and HRESP always OKAY"

# AHB-Lite inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["HADDR[0]", "HADDR[1]", "HBURST[0]", "HBURST[1]", "HBURST[2]", "HPROT[0]", "HPROT[1]", "HPROT[2]", "HPROT[3]", "HSIZE[0]", "HSIZE[1]", "HSIZE[2]", "HTRANS[0]"]
reason = "every access is a 32-bit access at HADDR[11:2], whatever HSIZE, HBURST and HPROT say, and a transfer is taken on HTRANS[1] alone (NONSEQ and SEQ alike)"

[[allow]]
what = "unread_input"
names = ["HWDATA[2]", "HWDATA[3]", "HWDATA[4]", "HWDATA[5]", "HWDATA[6]", "HWDATA[7]", "HWDATA[22]", "HWDATA[23]", "HWDATA[24]", "HWDATA[25]", "HWDATA[26]", "HWDATA[27]", "HWDATA[28]", "HWDATA[29]", "HWDATA[30]", "HWDATA[31]"]
reason = "no writable register has bits [7:2] or [31:22]: CTRL holds [0], [15:8] and [21:16], IRQ_ENABLE and IRQ_STATUS hold [1:0]"

# spare cell map, committed with its generator's header
[[rebuilt]]
committed = "views/sqrd_top_spares.csv"
built = "build/views/sqrd_top_spares.csv"
