# Power grid of the split-bank derivative
# The block's grid, whose Metal5 straps stop at the corridor between the halves that bound it.

source $::env(SCRIPTS_DIR)/corridor.tcl
run_with_corridor_names flow/scripts/pdn.tcl
