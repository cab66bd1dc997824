include = ["signoff/pembina_tde.limits.toml", "signoff/block.toml"]
design = "eco/ring_release/design.json"

[files]
synth = "build/pembina_tde/ring_release/1_synth.v"
def = "build/pembina_tde/13_final.def"
gds = "build/pembina_tde/13_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["eco/metal_fix/constraints/func.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["eco/metal_fix/constraints/shift.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

# The crossings keep the functional bound of the grade's core period.
[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

# Reset races between the ring and the core
# Sign-off builds the design without its hierarchy, so this bench runs at the ports alone here. Its
# late captures of the reset views and its access monitor run in make bench-ring-reset.
[[extra_bench]]
top = "ring_reset_race_tb"
files = ["tb/ring_reset_race_tb.sv"]
defines = ["RING_RESET_PORTS_ONLY"]
plusargs = ["+ring_phase_ns=5.0", "+ring_phase_ns=21.0"]
timescale = "1ns/1ps"

# Ring reset released under running packets
# At the ports alone, as above. The request probe runs in make bench-ring-release.
[[extra_bench]]
top = "ring_release_tb"
files = ["tb/ring_release_tb.sv"]
defines = ["RING_RELEASE_PORTS_ONLY"]
plusargs = ["+ring_phase_ns=5.0", "+ring_phase_ns=21.0"]
timescale = "1ns/1ps"

# Ring release fix against the release 1.4 layout
# Two flops and five gates of the fixed ring node and a tie cell go into gaps beside the node's input
# register, and only the nets whose pins change are routed again.
[frozen]
start = "build/pembina_tde/11_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring_node.line_busy$_DFF_P_", "u_ring_node.in_framed$_DFF_PP0_"]
reason = "the fix adds the ring node's line and framed flops, which join the clock leaf of its input register, and the gates that use them; no cell of the release 1.4 layout moves or changes"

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

# Every pin in scan capture, driven 4 to 8 ns after the registers' mean clock arrival, which the
# tester meets by driving 5 to 8 ns after the edge at the clock pins
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [4.0, 8.0]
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

# Give-back of the fix
# The ring release fix may give back at most 20 ps of release 1.4's worst setup and hold slack (run r20).
[[goal]]
figure = "setup_slack_ns"
min = 0.809

[[goal]]
figure = "hold_slack_ns"
min = 0.06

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
committed = "views/pembina_tde_capture.sdc"
built = "build/pembina_tde/handoff/pembina_tde_capture.sdc"

[[rebuilt]]
committed = "views/pembina_tde_bus_pins.csv"
built = "build/pembina_tde/handoff/pembina_tde_bus_pins.csv"
