# Power view of a stage

source $::env(SCRIPTS_DIR)/common.tcl

# Load the stage with typical cells
# The power check reads typical cells and wires, so the estimate is made the
# same way as on the placed layout.
set stage $::env(POWER_VIEW_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::signal_layer_min-$::signal_layer_max

# Estimate the wires from the global routes, or from the placement
set view $results/power_view
file mkdir $view
if {[regexp {grt} $stage]} {
  estimate_parasitics -global_routing -spef_file $view/$stage.spef
} else {
  estimate_parasitics -placement -spef_file $view/$stage.spef
}

# Write the netlist and the layout
write_verilog $view/$stage.v
write_def $view/$stage.def
puts "power view of $stage written to $view"
