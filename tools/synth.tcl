# Synthesis of pembina_tde

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Pin the thread count
set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Keep registers as written
# Scan insertion and the RTL equivalence check pair flops by name, so no register may be merged,
# dropped for a constant or stored inverted.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
link_design

# Keep the clock gates
# A gate that is always enabled would otherwise be dropped, which takes its test enable with it.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
file delete -force $results/1_synth_stages
puts "synthesis: building $::env(DESIGN_NAME)"
synthesize -stages $results/1_synth_stages

# Reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt
report_results

write_netlist $results/1_synth.v
