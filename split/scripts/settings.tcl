# Layout settings of the split-bank derivative

source flow/scripts/settings.tcl

# Placement
# The window sum adds bytes captured in the channels of all four banks, so its
# logic is the logic fed from the capture flops of two banks or more.
set window_banks_min 2

# Rows over the catalog's pin edge for the flops that capture its reads
set capture_strip_height 15.0

# Routed repair
# The derivative's target is 0.1 ns of setup slack at sign-off, so a round
# of routed repair aims above it.
set eco_setup_margin 0.15

# Macros
# The corridor band holds the alert pins on the east edge below the bus, in
# the block's order along that edge, so it is 40 um taller than the block's.
set corridor_height 210.0

# Clock tree
# A root buffer that is sized down may move the arrival at its output by
# this much, well inside the hold margin, so the builder's balance stands.
set cts_root_arrival_limit 0.03

# A read that misses its margin keeps its output buffers, and its capture
# clock is delayed instead.
set cts_read_buffers_kept 1
