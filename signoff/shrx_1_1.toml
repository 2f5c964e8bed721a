include = "signoff/shrx.limits.toml"

# The patched copy that make eco1-copy builds. Its design.json names each file by its path from the
# project's root, from which signoff reads every path and runs the bench.
design = "build/eco1/design.json"

# About 90,000 cells after the tree and hold repair, so every tool gets three times its time-out.
patience = 3

# The flow's results folder, laid out from the patched copy by make signoff; another folder can be
# judged with -D results=...
[vars]
results = "build/flow/results/asap7/shrx/base"

[files]
synth = "$results/1_2_yosys.v"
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
# Release 1.1 adds no crossing. The round bits are dsp flops fed by the step registers, the dead band
# compares with agc_target from the dsp copy of the ring, the tone rings' write enable is a tone flop, and
# the tone read counter is seeded from the dsp reset's release.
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
reason = "scan flops and the eight chains are inserted after synthesis"
