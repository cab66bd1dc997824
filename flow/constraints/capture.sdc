# Pembina-TDE scan capture mode

# Clocks
# The tester runs both clock pins at the shift rate and pulses one of them in each capture cycle.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_mode high, which bypasses the reset synchronizers so that both resets act from their pins.
# scan_en stays free: it falls after the last shift edge and rises after the capture edge.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan enable
# scan_en reaches the scan muxes and the gates' test enables of both domains, so it is timed against
# both clocks. The tester switches it 5 to 8 ns after the edge at the clock pins, which is at least 4 ns
# after either clock's mean arrival at the registers. The ring clock reaches its registers about 1.4 ns
# before the core clock reaches the core's, so a switch right after the ring clock's edge would race
# the core's capture.
set_input_delay {*}$core -max 8.0 [get_ports scan_en]
set_input_delay {*}$core -min 4.0 [get_ports scan_en]
set_input_delay {*}$ring -max 8.0 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 4.0 [get_ports scan_en] -add_delay

# Scan chains 0 to 6 on clk
set_input_delay {*}$core -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Scan chain 7 on ring_clk
set_input_delay {*}$ring -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Functional pins on clk, driven and strobed by the tester
set_input_delay {*}$core -max 8.0 [get_ports {evt_valid evt_data[*] evt_mark alert_ready mmw_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {evt_valid evt_data[*] evt_mark alert_ready mmw_in[*]}]
set_output_delay {*}$core -max 8.0 [get_ports {evt_ready alert_valid alert_data[*] mmw_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {evt_ready alert_valid alert_data[*] mmw_out[*]}]

# Functional pins on ring_clk
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 8.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Reset pins
# Through the bypass each reset reaches the reset pins of its own domain and the data input of the other
# domain's view synchronizer, so it is timed against both clocks, for recovery and removal in its own
# domain. The tester pulses a reset only in a capture of its own clock, low from 5 to 8 ns after the
# last shift edge at the pins, in the window of scan_en.
set_input_delay {*}$core -max 8.0 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core -min 4.0 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$ring -max 8.0 [get_ports {rst_n ring_rst_n}] -add_delay
set_input_delay {*}$ring -min 4.0 [get_ports {rst_n ring_rst_n}] -add_delay

# Crossings between clk and ring_clk
source eco/metal_fix/constraints/crossings.sdc
