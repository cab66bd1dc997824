# Pembina-TDE functional mode

# Clocks
# The speed grade's design file gives the core period.
set clock_period $::env(CLOCK_PERIOD)
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 33.333 [get_ports ring_clk]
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
# Hold scan_mode low, which selects the reset synchronizers over their bypass.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low. Implementation sets ::scan_free to leave it open, so that the shift paths through
# the scan muxes are timed and get hold repair in the same run.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# Leave the driver out where ::timing_model is set. A timing model counts the driver of the clock pin
# into every arc it writes, and the top drives these pins with its own cells.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Events
set_input_delay {*}$core -max 3.3 [get_ports {evt_valid evt_data[*] evt_mark}]
set_input_delay {*}$core -min 0.0 [get_ports {evt_valid evt_data[*] evt_mark}]
set_output_delay {*}$core -max 3.3 [get_ports evt_ready]
set_output_delay {*}$core -min 0.0 [get_ports evt_ready]

# Alerts
set_input_delay {*}$core -max 3.8 [get_ports alert_ready]
set_input_delay {*}$core -min 0.0 [get_ports alert_ready]
set_output_delay {*}$core -max 3.8 [get_ports {alert_valid alert_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {alert_valid alert_data[*]}]

# Memory write bus
set_input_delay {*}$core -max 4.2 [get_ports {mmw_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mmw_in[*]}]
set_output_delay {*}$core -max 4.2 [get_ports {mmw_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mmw_out[*]}]

# Register ring
set_input_delay {*}$ring -max 13.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 13.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, a fifth of the period so that the last flop of each chain stays timed
set scan_budget [expr {round($clock_period * 200.0) / 1000.0}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max 6.667 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 6.667 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Reset pins
# Both resets assert asynchronously and release through two-flop synchronizers, so the pins are
# bounded to one core period instead of being timed against either clock.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers decide the release edge, so the reset pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Resets and crossings between clk and ring_clk
source flow/constraints/crossings.sdc
