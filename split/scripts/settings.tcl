# Layout settings of the split-bank derivative

source flow/scripts/settings.tcl

# Placement
# The window sum adds bytes captured in the channels of all four banks, so its
# logic is the logic fed from the capture flops of two banks or more.
set window_banks_min 2
