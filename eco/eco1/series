# COPY
copy-design.patch
copy-testbench.patch

# MIMO UPDATE ROUNDING
update-rounding-model.patch

# AGC DEAD BAND
agc-dead-band-model.patch
agc-dead-band-model-check.patch
