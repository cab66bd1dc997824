# Pin placement of the split-bank derivative
# The block's pin placement, with the corridor between the halves that bound it.

source $::env(SCRIPTS_DIR)/corridor.tcl
run_with_corridor_names flow/scripts/pins.tcl
