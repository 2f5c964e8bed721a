# The frozen exceptions are cell names of one build, so the ECO stage writes them (make eco1-frozen).
# Runs without the frozen check, such as the bench in CI, may give -D frozen_exceptions=/dev/null.
include = ["signoff/shrx_eco1.limits.toml", "$frozen_exceptions"]

# The patched copy that make eco1-copy builds. Its design.json names each file by its path from the
# project's root, from which signoff reads every path and runs the bench.
design = "build/eco1/design.json"

# About 90,000 cells after the tree and hold repair, so every tool gets three times its time-out.
patience = 3

# The final folder of the ECO stage; another folder can be judged with -D results=...
[vars]
results = "build/eco1_stage/final/results/asap7/shrx/base"
frozen_exceptions = "build/eco1_stage/eco1_frozen.toml"

# Patched synthesis, the source of the stage's patch
[files]
synth = "build/eco1_stage/synth_patched/results/asap7/shrx/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The kit's view with its placeholder internal power set to zero (make macro-view), so that each
# macro draws the specification's 1.5 mW, given as power.macro_mw.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/model/fakeregfile_128x64.sv"]
lib = { typical = "build/macro/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

# The locked budgets cover func and capture; the SDC keeps the same budgets in the other test modes.
[[timing.port]]
name = ["data_valid", "data_in*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tone_valid", "tone_in*"]
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["fec_valid", "fec_data*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_update", "ring_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
# Release 1.1 adds no crossing: the round bits are dsp flops fed by the step registers, and the dead band
# compares with agc_target from the dsp copy of the ring.
[[crossing]]
scheme = "synchroniser"
from = ["u_tone_sequencer.gray", "tone_write_pointer[1]", "u_tone_sequencer.fill_flag"]
reason = "Gray write pointer and fill flag of the tone rings, each bit through two dsp flops. Synthesis merges Gray bit 0 with bit 1 of the binary pointer, which always steps by one."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.u_config_copy.u_flag_sync.data_in"]
reason = "update toggle of the register ring, through two dsp flops"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shadow"]
reason = "held shadows of the register ring, taken into the dsp copy only after the synchronized update toggle changes"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "tone_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "tone_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed from the pins, which the tester changes only between patterns with the clocks stopped"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are inserted after synthesis, and the ECO stitches the 16 round-bit flops into the dsp chains"

# FROZEN
# The start is the stage's own copy of the released routed database, whose names the patch and the
# exceptions use, also when ECO1_RELEASED names a kept run.
[frozen]
start = "build/eco1_stage/flow/results/asap7/shrx/base/eco1_0_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.1 is a functional ECO on release 1.0's routed database. Ports, pins, pin order, outline, the clock tree and the places of unchanged cells stay as released. Excepted are the released cells of the replaced cones, which the edit removes (placement sees them as removed), and the 16 round-bit registers, which hang on the leaf nets of their step registers (clock_tree sees them as added sinks). Released drivers that the stage buffers or resizes in place keep their places and are not excepted."

# ECO SIZE
# Bounds from the stage's patch on run r10's database (5,141 cells and 16 flops inserted, 4,010 cells
# removed, 7,247 nets to route after the repair), 10% over it for the stage's own buffers and for a
# rebuild whose patch differs a little.
# 5,157 patch cells and flops; the place step and the repair added 189 cells more
[[goal]]
figure = "cells_added"
max = 5672

# Removed by the edit alone, since the repair leaves buffer removal out
[[goal]]
figure = "cells_removed"
max = 4411

# The patch resizes nothing. The repair may swap a released cell in place where it drives touched nets
# alone (9 swaps), bounded at 1% of the patch's 5,157 cells.
[[goal]]
figure = "cells_resized"
max = 51

# Released cells locked in every legalization
[[goal]]
figure = "cells_moved"
max = 0

# The 7,247 nets of the repair and the 4,010 that the edit removed, 11,257. A fall-back of the router to
# a reroute of every signal net exceeds it, as it should.
[[goal]]
figure = "nets_rerouted"
max = 12382
