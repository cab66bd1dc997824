include = "signoff/pembina_tde.limits.toml"
design = "design.json"

[files]
synth = "build/pembina_tde/1_synth.v"
def = "build/pembina_tde/7_final.def"
gds = "build/pembina_tde/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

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

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Ring requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xreq_toggle"]
stages = 3
reason = "request toggle of a ring access, sampled in the core by three flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.xack_toggle"]
stages = 3
reason = "acknowledge toggle of a ring access, sampled in the ring node by three flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xreq_write", "u_ring_node.xreq_addr", "u_ring_node.xreq_wdata"]
reason = "bundled request, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.xack_rdata", "u_registers.xack_refused"]
reason = "bundled answer, held from the acknowledge toggle until the next request"

# Reset state between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stages", "u_ring_rst_sync.stages"]
reason = "each domain's synchronized reset, sampled in the other domain by two flops"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and releases through a two-flop synchronizer in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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

# Mutants caught only by assertions
# The mutant check simulates the design without its assertions and counts these two as survivors,
# so they are planted here against the bench on the RTL.

# Sweep gate enable with sweep_work_last inverted
[[fault]]
patch = "tests/faults/sweep_gate_held.patch"
fails = "bench"

# Candidate unit idle in the list hand-off cycle
[[fault]]
patch = "tests/faults/cand_busy_early.patch"
fails = "bench"
