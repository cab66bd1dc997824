# Routing

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
load_corners 4_cts 1

# Derate the lower layers
# Metal2 carries most pin access and Metal3 the cells' short hops, so they
# keep room for detailed routing. TopMetal1 and TopMetal2 carry no signal.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Share the tie cells again
# The clock tree stage gives every macro pin its own tie cell once more, so
# the ties are regrouped before any wire is laid.
source $::env(SCRIPTS_DIR)/tie_share.tcl
share_ties

# Take out the repair buffers that no limit needs
# Behind the tree the clocks are propagated, so slack here is close to the
# routed result, which the estimate at placement is not.
source $::env(SCRIPTS_DIR)/buffer_prune.tcl
prune_repair_buffers {load_slew fanout max_cap rebuffer} $buffer_prune_share $buffer_prune_slack \
  $buffer_prune_cost_factor 4
detailed_placement
global_connect

# Route globally
# Timing is only reported here. A repair on these routes is undone by the
# incremental reroute around u_line1, so the routed design is repaired on
# extracted wires in the next stage.
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_figures 5_1_global

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# Fill the rows
# Decap cells break the kit's rule M1.b next to some cells, so fill cells
# alone are placed. Placed before detailed routing, they route clean.
filler_placement $fill_cells
global_connect

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $reports/5_route_drc.rpt]
puts "router violations: $violations"

save_stage 5_route
write_def $results/5_route.def

# Report wire, antennas and timing
report_wire_length -summary > $reports/5_route_wire.rpt
check_antennas -report_file $reports/5_route_antenna.rpt
read_corner_parasitics 5_route 0
report_stage_figures 5_route
report_clock_trees $reports/5_route_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/5_route_hold.rpt

if {$violations > 0} {
  error "the router left $violations violations, listed in $reports/5_route_drc.rpt"
}
