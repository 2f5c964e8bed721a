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
