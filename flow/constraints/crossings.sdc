# Pembina-TDE resets and clock crossings

# Reset state between the domains
# Each domain's synchronized reset is sampled by a two-flop synchronizer in the other domain, so the
# path into its first stage is bounded to one core period.
set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_rst_sync.stages*}] -to [get_cells {u_ring_node.u_core_up_sync.meta*}]
# The far synchronizer absorbs any arrival, so there is no hold relation between the clocks.
set_false_path -hold -from [get_cells {u_rst_sync.stages*}] -to [get_cells {u_ring_node.u_core_up_sync.meta*}]
# The ring reset state enters the core the same way.
set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_rst_sync.stages*}] -to [get_cells {u_registers.u_ring_up_sync.meta*}]
# The far synchronizer absorbs any arrival, so there is no hold relation between the clocks.
set_false_path -hold -from [get_cells {u_ring_rst_sync.stages*}] -to [get_cells {u_registers.u_ring_up_sync.meta*}]

# Request and acknowledge toggles
# Each toggle passes three flops in the other domain (the request in the core, the acknowledge in
# the ring node), so the path into the first stage is bounded to one core period.
set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_node.xreq_toggle*}] -to [get_cells {u_registers.u_request_sync.meta*}]
# The synchronizer absorbs any arrival, so there is no hold relation between the clocks.
set_false_path -hold -from [get_cells {u_ring_node.xreq_toggle*}] -to [get_cells {u_registers.u_request_sync.meta*}]
# The acknowledge toggle returns to the ring node the same way.
set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_registers.xack_toggle*}] -to [get_cells {u_ring_node.u_ack_sync.meta*}]
# The synchronizer absorbs any arrival, so there is no hold relation between the clocks.
set_false_path -hold -from [get_cells {u_registers.xack_toggle*}] -to [get_cells {u_ring_node.u_ack_sync.meta*}]

# Bundled request into the core
# The write flag, address and data are held from the request toggle until the acknowledge returns,
# and the core reads them only after the request has passed three flops, so they must settle within
# one core period of their launch.
set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_node.xreq_write* u_ring_node.xreq_addr* u_ring_node.xreq_wdata*}] -to [get_clocks clk]
# The core samples the bundle only while it is held, so there is no hold relation to ring_clk.
set_false_path -hold -from [get_cells {u_ring_node.xreq_write* u_ring_node.xreq_addr* u_ring_node.xreq_wdata*}] -to [get_clocks clk]

# Bundled answer into the ring node
# The read data and refused flag are held from the acknowledge toggle until the next request, and
# the ring node reads them after the acknowledge has passed three flops, so they are bounded alike.
set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_registers.xack_rdata* u_registers.xack_refused*}] -to [get_clocks ring_clk]
# The ring node samples the answer only while it is held, so there is no hold relation to clk.
set_false_path -hold -from [get_cells {u_registers.xack_rdata* u_registers.xack_refused*}] -to [get_clocks ring_clk]
