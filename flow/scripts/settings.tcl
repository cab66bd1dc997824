# Layout settings

# Outline
set util_target 0.53
set aspect_target 1.6
set core_margin_x 10.08
set core_margin_y 11.34
set site_name CoreSite

# Macros
set macro_halo 10.0
set macro_edge_margin 20.0
set corridor_height 170.0
set channel_min_clear 100.0
set line_gap_min 300.0

# Routing layers
set signal_layer_min Metal2
set signal_layer_max Metal5
set pin_layer Metal3
set bus_pin_pitch 0.84
set forbidden_layers {TopMetal2}

# Power grid
set rail_width 0.44
set m5_strap_width 1.0
set m5_strap_pitch 52.92
set tm1_strap_width 1.64
set tm1_strap_pitch 45.0

# Scan
set scan_chains_core 7
set scan_chains_ring 1
set scan_balance_pct 10.0

# Placement
set fanout_limit 8
set bus_stage_reach 300.0
set aspect_width 400.0
set aspect_reach 100.0
set cone_depth 40
set ring_width 300.0
set ring_height 150.0
set place_density 0.62
set util_placed_max 0.70
set tie_share_reach 60.0

# Clock tree stage
set cts_cluster_size 8
set cts_fanout_limit 8
set cts_max_skew 0.20
set cts_max_slew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_small_tree 10
set cts_small_tree_buffer sg13g2_buf_4
set cts_sram_clock_buffer sg13g2_buf_8
set cts_launch_delay_buffer sg13g2_buf_2
set cts_launch_delay_limit 3
set cts_port_skew_limit 0.5
set cts_port_skew_margin 0.03
set cts_sram_enable_buffer sg13g2_buf_4
set cts_read_margin 0.15
set cts_read_delay_buffer sg13g2_buf_2
set cts_read_delay_limit 4
# The trunk gets no spacing rule. At 150 MHz sign-off reads only 3% of its
# wire capacitance as coupling, and a trial with the rule gained 7 ps of hold
# but widened the skew and left the bank reads short of setup.
set cts_trunk_spacing_rule 0

# Routing stage
set buffer_prune_share 0.5
set buffer_prune_slack 1.0
set buffer_prune_cost_factor 3.0
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# Extraction from the routing stage on
set capacitance_scale {slow 1.12 fast 0.88}

# Routed repair stage
set eco_setup_margin 0.05
# Every end is repaired to the hold margin and none is padded beyond it.
# Sign-off reads some scan hops between clock gates 0.016 to 0.05 ns worse
# than the routed repair, so the margin sits above the goal of 0.05 ns.
set eco_hold_margin 0.08
set eco_electrical_margin 5
set eco_rounds 2
# Sign-off's limit of 150 ps at the typical corner reads about 0.18 ns at
# the slow corner on the tree's leaves.
set eco_clock_slew_limit 0.17
set eco_clock_split_buffer sg13g2_buf_8
