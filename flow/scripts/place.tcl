# Placement

source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_floorplan

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Take out the synthesis buffers
# Repair after placement buffers by distance, which gives shorter wires.
remove_buffers

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Place once to order the scan chains
global_placement -skip_io -density $place_density
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
save_stage 3_1_stitch

# Place again, timing driven, with the chains in
global_placement -skip_io -incremental -timing_driven -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Share tie cells
# Repair merges only ties that stand side by side and leaves about twice
# the count that the fanout limit needs, so nearby loads are regrouped onto
# one tie each.
source $::env(SCRIPTS_DIR)/tie_share.tcl
share_ties
detailed_placement
check_placement -verbose

# Connect the new cells to the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_place
write_def $results/3_place.def
write_verilog $results/3_place.v

# Report area, timing and electrical limits
estimate_parasitics -placement
file delete $reports/3_place.rpt
foreach command {
  report_design_area
  report_cell_usage
  {report_worst_slack -max -digits 3}
  {report_tns -digits 3}
} {
  tee -file $reports/3_place.rpt -append $command
}
set limits [format "limit violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $limits
set report [open $reports/3_place.rpt a]
puts $report $limits
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/3_place_setup.rpt

# Estimate congestion
# Global routing here only measures the placement, so its guides are not
# kept. Metal2 and Metal3 are derated for the cells' own wiring.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -file $reports/3_place.rpt -append \
  [list global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt]
