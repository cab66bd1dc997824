include = ["signoff/pembina_tde_150.limits.toml", "signoff/block.toml"]
design = "design_150.json"

[files]
synth = "build/pembina_tde_150/1_synth.v"
def = "build/pembina_tde_150/7_final.def"
gds = "build/pembina_tde_150/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CLOCK_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CLOCK_PERIOD = "6.667" }

# Clock, reset and scan pins in functional mode
# The interfaces have their budgets in the limits, and every other pin gets the scan chains' fifth of
# the core period, the common driver and the common load.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.333]
output_ns = [0.0, 1.333]
driver = "sg13g2_buf_4"
load_ff = 10

# Every pin in scan shift, 8 ns for the tester on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Release 1.2 targets of the 150 MHz grade
# Power holds the energy per cycle of the 120 MHz block's 17.0 mW, and area and cells stay within
# release 1.0's layout.
[[goal]]
figure = "power_mw"
max = 21.25

[[goal]]
figure = "cell_area_um2"
max = 985415

[[goal]]
figure = "placed_cells"
max = 46414

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Hand-off views that integration reads first
[[rebuilt]]
committed = "views/150/pembina_tde.lef"
built = "build/pembina_tde_150/handoff/pembina_tde.lef"

[[rebuilt]]
committed = "views/150/pembina_tde_slow.lib"
built = "build/pembina_tde_150/handoff/pembina_tde_slow.lib"

[[rebuilt]]
committed = "views/150/pembina_tde_fast.lib"
built = "build/pembina_tde_150/handoff/pembina_tde_fast.lib"

[[rebuilt]]
committed = "views/150/pembina_tde_func.sdc"
built = "build/pembina_tde_150/handoff/pembina_tde_func.sdc"

[[rebuilt]]
committed = "views/150/pembina_tde_shift.sdc"
built = "build/pembina_tde_150/handoff/pembina_tde_shift.sdc"

[[rebuilt]]
committed = "views/150/pembina_tde_bus_pins.csv"
built = "build/pembina_tde_150/handoff/pembina_tde_bus_pins.csv"
