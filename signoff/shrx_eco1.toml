include = "signoff/shrx_eco1.limits.toml"
# The patched copy that make eco1-copy builds. Its design.json names each file by its path from the
# project's root, from which signoff reads every path and runs the bench.
design = "build/eco1/design.json"

# About 90,000 cells after the tree and hold repair, so every tool gets three times its time-out.
patience = 3

# The kit's view with its placeholder internal power set to zero (make macro-view), so that each
# macro draws the specification's 1.5 mW, given as power.macro_mw.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/model/fakeregfile_128x64.sv"]
lib = { typical = "build/macro/fakeregfile_128x64.lib" }
