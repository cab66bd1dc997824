include = ["signoff/pembina_tde.limits.toml", "signoff/block.toml"]
design = "eco/design.json"

[files]
synth = "build/pembina_tde/eco/1_synth.v"
def = "build/pembina_tde/9_final.def"
gds = "build/pembina_tde/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]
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

# Release 1.3 change against the release 1.2 layout
# The start is release 1.2's final layout, which the stages up to the fill rebuild from rtl/ and the
# flow as they are. The exceptions are the cells that the ring handshake change removes or renames,
# the flop that it adds to the ring clock tree, the evt_valid port buffer, and the spare cells, whose
# flops count as clock sinks.
[frozen]
start = "build/pembina_tde/7_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_ring_node.xreq_toggle$_DFFE_PP0P_",
  "u_ring_node.ack_last$_DFF_PP0_",
  "u_registers.xack_toggle$_DFFE_PP0P_",
  "u_registers.xack$_DFFE_PP0P_",
  "_28376_", "_27128_", "_53098_", "_44543_", "_53131_", "_52944_",
  "input15269",
  "spare_*",
]
reason = "the request toggle becomes a level (the wait flag), and the new last acknowledge flop takes its place, clock leaf and scan position; the acknowledge flop is renamed to the new RTL's name; the two compare gates and the update gates of both toggles are removed for the new gates; the evt_valid port buffer (input15269) is replaced by a sg13g2_buf_4 in the nearest gap, 9.6 um from its old place between two other port buffers, so that the slow timing model agrees with the block at that port; the spare clusters (spare_*) are added for later metal-only fixes, and their flops join no clock tree"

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
