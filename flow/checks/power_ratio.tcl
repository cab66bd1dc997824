# Standard-cell power of one activity trace

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# Load the layout and its constraints
read_def $::env(POWER_DEF)
set ::clock_tree_built $::env(POWER_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Annotate the window's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
