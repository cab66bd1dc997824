# Final database and streams of the ring release fix

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(CHECK_HOOKS)
load_corners 12_ring_release 1
set block [ord::get_db_block]

# Check placement, supplies and wiring
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set faults [wiring_faults]
set antennas [check_antennas -report_file $reports/13_final_antenna.rpt]
detailed_route -check_only -output_drc $reports/13_final_drc.rpt
set violations [route_violations $reports/13_final_drc.rpt]
puts "wiring faults $faults, antenna violations $antennas, router violations $violations"
if {$faults > 0 || $antennas > 0 || $violations > 0} {
  error "the routed design is not clean"
}

# Write the database, DEF and netlist
# The netlist leaves out the fill cells, which have no signal pins.
save_stage 13_final
write_def $results/13_final.def
write_verilog -remove_cells $fill_cells $results/13_final.v

# Extract the wires for every corner
read_corner_parasitics 13_final 1

# Report timing, trees and wire
report_stage_figures 13_final
report_clock_trees $reports/13_final_clocks.rpt
report_wire_length -summary > $reports/13_final_wire.rpt
report_design_area > $reports/13_final_area.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/13_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/13_final_hold.rpt

# Merge the GDS with the cells' own layouts
# The libraries are read where the kit keeps them. TopMetal2 belongs to the
# chip, so a shape on it fails the merge.
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge [list $python $::env(SCRIPTS_DIR)/gds_merge.py --def $results/13_final.def \
  --map $::env(PLATFORM_DIR)/sg13g2.map --top $::env(DESIGN_NAME) --forbid TopMetal2 \
  --out $results/13_final.gds --gds $libraries/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  lappend merge --lef $lef
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
    lappend merge --gds $libraries/sg13g2_sram/gds/[$master getName].gds
  }
}
exec {*}$merge >@ stdout 2>@ stderr
