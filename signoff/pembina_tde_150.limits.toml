# Pembina-TDE block limits, 150 MHz speed grade
# The same block as pembina_tde (same function, ports, pin order, outline and
# memories), closed with the core clock at 150 MHz. The neighbors' delays at
# the ports are kept in nanoseconds, since their wires and logic do not
# shrink with the period.

kind = "block"
kit = "ihp-sg13g2"

# size ceiling: twice the estimate of about 31,000 placed cells, held to
# this figure by size_ratio = 1.0 below
cells = 62000

[timing]
# crossing data settles within one core clock period
max_delay_ns = 6.667

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan capture at the shift clock
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan capture at the shift clock
[[timing.clock]]
name = "ring_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# event stream
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# alert stream
[[timing.port]]
name = "alert_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# memory write bus
[[timing.port]]
name = "mmw_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3
# the synthesized count may not exceed the cells figure above
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# seven SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min = 794568

# accumulator rate in a sustained event stream
[[goal]]
figure = "bench_cycles_per_event"
max = 2.0

# sweep length beyond one cell per lane per cycle
[[goal]]
figure = "sweep_overhead_cycles"
value = "bench_sweep_cycles - 4096 / bench_lanes"
max = 100

[[goal]]
figure = "bench_lanes"
min = 1
max = 4

# outline of the frozen RTL at 53% starting utilization, within 2%
[[goal]]
figure = "die_area_um2"
min = 2935000
max = 3055000

# die 1.6:1, wider east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
