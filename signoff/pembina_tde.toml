include = ["signoff/pembina_tde.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/pembina_tde/1_synth.v"
def = "build/pembina_tde/7_final.def"
gds = "build/pembina_tde/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

# Clock, reset and scan pins in functional mode
# The interfaces have their budgets in the limits, and every other pin gets the scan chains' fifth of
# the core period, the common driver and the common load.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.667]
output_ns = [0.0, 1.667]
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

# Release 1.1 recovery targets
[[goal]]
figure = "power_mw"
max = 17.0

[[goal]]
figure = "cell_area_um2"
max = 965000

[[goal]]
figure = "placed_cells"
max = 44000

[[goal]]
figure = "setup_slack_ns"
min = 0.7

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Hand-off views that integration reads first
[[rebuilt]]
committed = "views/pembina_tde.lef"
built = "build/pembina_tde/handoff/pembina_tde.lef"

[[rebuilt]]
committed = "views/pembina_tde_slow.lib"
built = "build/pembina_tde/handoff/pembina_tde_slow.lib"

[[rebuilt]]
committed = "views/pembina_tde_fast.lib"
built = "build/pembina_tde/handoff/pembina_tde_fast.lib"

[[rebuilt]]
committed = "views/pembina_tde_func.sdc"
built = "build/pembina_tde/handoff/pembina_tde_func.sdc"

[[rebuilt]]
committed = "views/pembina_tde_shift.sdc"
built = "build/pembina_tde/handoff/pembina_tde_shift.sdc"

[[rebuilt]]
committed = "views/pembina_tde_bus_pins.csv"
built = "build/pembina_tde/handoff/pembina_tde_bus_pins.csv"
