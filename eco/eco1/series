# COPY
copy-design.patch
copy-testbench.patch
