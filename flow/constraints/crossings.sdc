# CROSSINGS
# Tone words reach the dsp domain through the ring macros, which have no arc from write clock to read data,
# and otherwise only through the synchronized Gray write pointer and fill flag. Register ring values reach
# the dsp domain as held shadows behind a synchronized toggle. Each crossing is bounded to one dsp period,
# well inside the two-flop synchronizer that qualifies it.

# Gray write pointer and fill flag into their dsp synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tone_clk] -to [get_clocks dsp_clk]

# Register ring shadows, held while the toggle that loads them passes the dsp synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks dsp_clk]

# The tone crossings have no hold relation between their clocks.
set_false_path -hold -from [get_clocks tone_clk] -to [get_clocks dsp_clk]

# The register ring crossings have no hold relation between their clocks.
set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks dsp_clk]
