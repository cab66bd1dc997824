# Global routing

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

save_stage 5_1_grt

