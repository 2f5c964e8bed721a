kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on synthesized cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["tone_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["data_valid", "data_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tone_valid", "tone_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["fec_valid", "fec_data*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_update", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# Outline at 53% core utilization and 3:2, from the routed design at RTL freeze: 11,191 um2 of
# standard cells and 16 macros of 281 um2 give a core of 210.7 x 140.5 um, and the die adds
# 1.08 um on each side.
[[goal]]
figure = "die_area_um2"
max = 30360
