# Functional change on the routed layout

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/change_settings.tcl
source $::env(SCRIPTS_DIR)/change_edit.tcl
source $::env(SCRIPTS_DIR)/change_place.tcl
read_corner_libraries
read_db $results/7_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record every net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Start the incremental routing
global_route -start_incremental
set before [net_pins]

# Change the ring handshake
change_ring_handshake
foreach {port master} $change_port_buffers {
  strengthen_port_buffer $port $master
}
foreach line $change_removed {
  puts "removed $line"
}
foreach line $change_added {
  puts "added $line"
}
foreach line $change_renamed {
  puts "renamed $line"
}

# Place the new cells beside their logic
set change_fill_removed {}
collect_gaps sg13g2_fill_*
place_change_cells

# Add the spare cells
add_spare_cells
global_connect
check_placement -verbose

# Take up the wires of every net that changed
set touched {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
puts "nets touched by the change: [llength $touched]"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $reports/8_change_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $reports/8_change_drc.rpt]
puts "router violations: $violations"

# Fill the gaps left
filler_placement -prefix $change_fill_prefix $fill_cells
global_connect
check_placement -verbose
save_stage 8_change

# Write the change record
set record [open $reports/8_change.txt w]
foreach {kind lines} [list removed $change_removed added $change_added renamed $change_renamed \
    spare $spare_cells_added fill_removed $change_fill_removed rerouted $touched] {
  foreach line $lines {
    puts $record "$kind $line"
  }
}
close $record
puts [format "cells added %d, removed %d, renamed %d, spare %d, fill removed %d, nets rerouted %d" \
  [llength $change_added] [llength $change_removed] [llength $change_renamed] [llength $spare_cells_added] \
  [llength $change_fill_removed] [llength $touched]]
if {$violations > 0} {
  error "the router left $violations violations, listed in $reports/8_change_drc.rpt"
}

# Time the change on extracted wires
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_corner_parasitics 8_change 0
report_stage_figures 8_change
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/8_change_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/8_change_hold.rpt

# Stop where the change needs repair
# The change touches a few short paths, so the stage times it and repairs
# nothing. A negative slack or an electrical violation stops the stage, to be
# mended at its cause.
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [electrical_violations]
set state [format "setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
if {$setup < 0.0 || $hold < 0.0 || $electrical > 0} {
  error "the change needs repair: $state"
}
puts "the change needs no repair: $state"
