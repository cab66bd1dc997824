# Detailed routing

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
load_corners 5_1_grt 1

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
