# COPY
copy-design.patch
copy-testbench.patch

# RTL
rtl.patch

# MIMO UPDATE ROUNDING
update-rounding-model.patch
update-rounding-cases.patch
update-rounding-design.patch

# AGC DEAD BAND
agc-dead-band-model.patch
agc-dead-band-model-check.patch
agc-dead-band-cases.patch
agc-dead-band-design.patch

# ROUNDING AT ITS EDGES
update-rounding-edges-cases.patch
update-rounding-edges-design.patch

# DEAD BAND ENDS
agc-dead-band-ends-cases.patch
agc-dead-band-ends-design.patch

# TONE RESET, FIRST WORD AFTER A DSP RESET, NULL COUNT
tone-reset-writes-design.patch
first-word-design.patch
null-count-design.patch
tone-reset-writes-model.patch
tone-reset-writes-cases.patch
tone-reset-writes-bench.patch
first-word-model.patch
first-word-cases.patch
first-word-bench.patch
null-count-model.patch
null-count-cases.patch
null-count-bench.patch

# TONE RINGS IN TEST MODE
tone-rings-test-mode-bench.patch
tone-rings-test-mode-runs.patch

# TONE BRANCH SHIFT EDGE
tone-shift-edge-bench.patch
