include = "signoff/shrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/shrx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/shrx/base/6_final.odb"
gds = "build/flow/results/asap7/shrx/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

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
