# Pembina-TDE sign-off settings that both speed grades share

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Ring requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xfer_wait"]
stages = 3
reason = "request level of a ring access (the ring node's wait flag), sampled in the core by three flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.xack"]
stages = 2
reason = "acknowledge level of a ring access, sampled in the ring node by two flops, whose first stage has a whole ring_clk period to settle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xreq_write", "u_ring_node.xreq_addr", "u_ring_node.xreq_wdata"]
reason = "bundled request, held from the rising request until the acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.xack_rdata", "u_registers.xack_refused"]
reason = "bundled answer, held from the rising acknowledge until the next request"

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

# Resets in scan capture
# scan_mode bypasses both reset synchronizers, so each reset pin reaches the reset pins of its own domain
# and the data input of the other domain's view synchronizer directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in scan capture the tester drives each reset through the bypass, timed against both clocks for recovery and removal in its own domain and as data into the other domain's view synchronizer, which never captures it while it changes, since a reset pulses only in a capture of its own clock"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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
