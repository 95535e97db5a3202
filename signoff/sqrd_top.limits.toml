# Roselite-SQRD top: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# compute clock, 1105.92 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

# fabric clock, 245.76 MHz
[[timing.clock]]
name = "HCLK"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# estimator stream
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# detector stream
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# AHB-Lite and interrupt, against the fabric clock
[[timing.port]]
name = ["H*", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# eight tones every 320 cycles
[[goal]]
figure = "bench_cycles_per_tone"
max = 40
