# Roselite-SQRD tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# compute clock, 1105.92 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# one tone every 320 cycles per tile
[[goal]]
figure = "bench_tile_cycles_per_tone"
max = 320

# outline frozen with the RTL: twice as tall as wide at 58% starting
# utilization of the synthesized scan netlist (91.26 um by 182.52 um)
[[goal]]
figure = "die_area_um2"
max = 16700
