# Ring release fix on the routed layout

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
source flow/scripts/change_settings.tcl
source flow/scripts/change_edit.tcl
source flow/scripts/change_place.tcl
source flow/scripts/ring_release_edit.tcl
read_corner_libraries
read_db $results/$::env(RING_RELEASE_START).odb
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

# Frame the ring input
frame_ring_input
foreach line $change_added {
  puts "added $line"
}

# Place the new cells beside their logic
set change_fill_removed {}
collect_gaps sg13g2_fill_*
place_change_cells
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
puts "nets touched by the fix: [llength $touched]"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $reports/12_ring_release_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $reports/12_ring_release_drc.rpt]
puts "router violations: $violations"

# Fill the gaps left
filler_placement -prefix RELEASE_FILLER_ $fill_cells
global_connect
check_placement -verbose
save_stage 12_ring_release
write_chain_record $results/3_scan_chains.txt $results/12_scan_chains.txt

# Write the fix record
set record [open $reports/12_ring_release.txt w]
foreach {kind lines} [list added $change_added fill_removed $change_fill_removed rerouted $touched] {
  foreach line $lines {
    puts $record "$kind $line"
  }
}
close $record
puts [format "cells added %d, fill removed %d, nets rerouted %d" \
  [llength $change_added] [llength $change_fill_removed] [llength $touched]]
if {$violations > 0} {
  error "the router left $violations violations, listed in $reports/12_ring_release_drc.rpt"
}

# Time the fix on extracted wires
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_corner_parasitics 12_ring_release 0
report_stage_figures 12_ring_release
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/12_ring_release_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/12_ring_release_hold.rpt
report_checks -path_delay min_max -through [get_pins {u_ring_node.line_busy*/Q u_ring_node.in_framed*/Q}] \
  -format full_clock_expanded -digits 3 > $reports/12_ring_release_paths.rpt

# Stop where the fix needs repair
# The fix adds a few short paths in the ring domain, so the stage times it
# and repairs nothing. A negative slack or an electrical violation stops the
# stage, to be mended at its cause.
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [electrical_violations]
set state [format "setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
if {$setup < 0.0 || $hold < 0.0 || $electrical > 0} {
  error "the fix needs repair: $state"
}
puts "the fix needs no repair: $state"
