# Worst paths of the scan capture mode

set results $::env(RESULTS_DIR)
set final $::env(FINAL_STAGE)
set out $::env(CAPTURE_PATHS_DIR)
file mkdir $out
set corners {slow fast}

# Read the cells and macros of both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Read the final netlist and its wires
# CAPTURE_SPEF_DIR can point at another extraction of the same layout, with one SPEF a corner named
# slow_*.spef and fast_*.spef, such as sign-off's parasitics folder.
read_verilog $results/$final.v
link_design $::env(DESIGN_NAME)
foreach corner $corners {
  set spef $results/${final}_$corner.spef
  if {[info exists ::env(CAPTURE_SPEF_DIR)] && $::env(CAPTURE_SPEF_DIR) ne ""} {
    set spef [glob $::env(CAPTURE_SPEF_DIR)/${corner}_*.spef]
  }
  puts "reading $spef for the $corner corner"
  read_spef -corner $corner $spef
}

# Time the routed clock trees in capture, recovery and removal included
set ::clock_tree_built 1
read_sdc $::env(SDC_CAPTURE_FILE)
set sta_recovery_removal_checks_enabled 1
puts "constraints read from $::env(SDC_CAPTURE_FILE)"

proc point_name {point} {
  if {[$point is_top_level_port]} {
    return "port [get_full_name $point]"
  }
  return [get_full_name $point]
}

# Collect one pin of every cell of the given kinds
proc cell_pins {pattern pin} {
  set found [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $pattern" *] -filter "name == $pin"]
  if {[llength $found] == 0} {
    error "no $pin pin on cells $pattern"
  }
  return $found
}

set report $out/capture_paths.rpt
file delete $report
set summary [open $out/capture_paths.txt w]
puts $summary "worst paths of the capture mode, slack in ns, from $::env(SDC_CAPTURE_FILE)"

# Write one section of the full report
proc section {title corner side args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "no path for: $title"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set launch_name [expr {$launch eq "" ? "none" : [get_full_name $launch]}]
  set line [format "%-50s %-5s %8.3f  %s (%s) -> %s" $title $corner [get_property $path slack] \
    [point_name $start] $launch_name [point_name $end]]
  puts $line
  puts $::summary $line
  set handle [open $::report a]
  puts $handle "== $title, $corner corner"
  close $handle
  report_checks -path_delay $side -scenes $corner -from $start -to $end \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::report
}

# Report the worst path of every group
foreach corner $corners {
  section "setup, every group" $corner max
  section "hold, every group" $corner min
}

# Report scan_en at the scan muxes and the gates' test enables
# Each line names the clock that the worst path's input delay refers to.
set scan_selects [cell_pins sg13g2_sdf* SCE]
set gate_enables [cell_pins sg13g2_slgcp_1 SCE]
puts "scan_en loads: [llength $scan_selects] scan mux selects, [llength $gate_enables] gate test enables"
puts $summary "scan_en loads: [llength $scan_selects] scan mux selects, [llength $gate_enables] gate test enables"
foreach corner $corners {
  foreach capture {clk ring_clk} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      section "scan_en to $capture, $check" $corner $side -from [get_ports scan_en] -to [get_clocks $capture]
    }
  }
  section "scan_en to scan mux selects, hold" $corner min -from [get_ports scan_en] -to $scan_selects
  section "scan_en to gate test enables, setup" $corner max -from [get_ports scan_en] -to $gate_enables
  section "scan_en to gate test enables, hold" $corner min -from [get_ports scan_en] -to $gate_enables
}

# Report the resets through the bypass
foreach corner $corners {
  foreach reset {rst_n ring_rst_n} {
    section "$reset, recovery" $corner max -from [get_ports $reset] -path_group asynchronous
    section "$reset, removal" $corner min -from [get_ports $reset] -path_group asynchronous
  }
  section "rst_n to the ring's view synchronizer, setup" $corner max -from [get_ports rst_n] \
    -to [get_cells {u_ring_node.u_core_up_sync.meta*}]
  section "ring_rst_n to the core's view synchronizer, setup" $corner max -from [get_ports ring_rst_n] \
    -to [get_cells {u_registers.u_ring_up_sync.meta*}]
  section "rst_n to the gates' enables, setup" $corner max -from [get_ports rst_n] \
    -to [cell_pins sg13g2_slgcp_1 GATE]
  section "rst_n to the gates' enables, hold" $corner min -from [get_ports rst_n] \
    -to [cell_pins sg13g2_slgcp_1 GATE]
}

# Report the gates' functional enables
foreach corner $corners {
  section "clock-gating check, setup" $corner max -to [cell_pins sg13g2_slgcp_1 GATE]
  section "clock-gating check, hold" $corner min -to [cell_pins sg13g2_slgcp_1 GATE]
}

# Report the paths that a reset pulse starts through the flops' clear arcs
# A reset asserted in the capture cycle changes the output of every reset flop, and the timer follows
# that arc only when it is enabled, so these paths stay out of the sign-off's capture timing.
set sta_preset_clear_arcs_enabled 1
foreach corner $corners {
  section "rst_n and the clear arcs to clk, setup" $corner max -from [get_ports rst_n] -to [get_clocks clk]
  section "ring_rst_n and the clear arcs to ring_clk, setup" $corner max -from [get_ports ring_rst_n] \
    -to [get_clocks ring_clk]
}

close $summary
puts "capture paths written to $out"
