# Worst paths of the final layout
#
# Writes paths.rpt (the worst path of each kind, in full) and paths_margin.txt
# (worst setup slack by unit pair and the figures that the run record quotes)
# into PATHS_DIR, from the final netlist, the corner SPEF files and the
# functional constraints.

set results $::env(RESULTS_DIR)
set out $::env(PATHS_DIR)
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
# PATHS_SPEF_DIR can point at another extraction of the same layout, with one
# SPEF a corner named slow_*.spef and fast_*.spef.
read_verilog $results/7_final.v
link_design $::env(DESIGN_NAME)
foreach corner $corners {
  set spef $results/7_final_$corner.spef
  if {[info exists ::env(PATHS_SPEF_DIR)] && $::env(PATHS_SPEF_DIR) ne ""} {
    set spef [glob $::env(PATHS_SPEF_DIR)/${corner}_*.spef]
  }
  puts "reading $spef for the $corner corner"
  read_spef -corner $corner $spef
}

# Time the routed clock trees, reset recovery included
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set sta_recovery_removal_checks_enabled 1
puts "constraints read from $::env(SDC_FILE)"

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name match unit]} {
    return $unit
  }
  return top
}

proc point_name {point} {
  if {[$point is_top_level_port]} {
    return "port [get_full_name $point]"
  }
  return [get_full_name $point]
}

proc point_unit {point} {
  if {[$point is_top_level_port]} {
    return port
  }
  return [unit_of [get_full_name $point]]
}

# Collect the pins of every instance whose name matches
proc pins_of {pattern pin} {
  set found {}
  foreach inst [get_cells *] {
    if {[regexp $pattern [get_full_name $inst]]} {
      foreach candidate [get_pins -of_objects $inst] {
        if {[get_property $candidate lib_pin_name] eq $pin} {
          lappend found $candidate
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  return $found
}

set report $out/paths.rpt
file delete $report
set margin [open $out/paths_margin.txt w]

# Write one section of the full report
proc section {title corner side args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "no path for: $title"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set line [format "%-34s %8.3f  %s (%s) -> %s (%s)" $title $slack \
    [point_name $start] [point_unit $start] [point_name $end] [point_unit $end]]
  puts $line
  puts $::margin $line
  set handle [open $::report a]
  puts $handle "== $title, $corner corner"
  close $handle
  report_checks -path_delay $side -scenes $corner -from $start -to $end \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::report
  return $slack
}

# Report the worst path of each kind
puts $margin "worst paths, slack in ns"
section "setup, every group" slow max
foreach group {clk ring_clk asynchronous} {
  section "setup, group $group" slow max -path_group $group
}
section "setup, crossing to clk" slow max -from [get_clocks ring_clk] -to [get_clocks clk]
section "setup, crossing to ring_clk" slow max -from [get_clocks clk] -to [get_clocks ring_clk]
section "hold, every group" fast min
section "hold, group clk" fast min -path_group clk
section "setup at the fast corner" fast max
section "hold at the slow corner" slow min

# Report the increment-and-forward step
# The step ends at the count registers of each byte lane. The address compare
# that picks the forwarded byte ends at the forward flags a cycle earlier.
set step_pins [pins_of {^u_accumulator\.u_bank_slice[0-3]\.g_lane\[[0-7]\]\.count\[[0-7]\]} D]
set compare_pins [pins_of {^u_accumulator\.u_bank_slice[0-3]\.forward\[[0-7]\]} D]
puts "increment step: [llength $step_pins] count pins, [llength $compare_pins] forward pins"
section "increment step, setup" slow max -to $step_pins
section "increment step, hold" fast min -to $step_pins
section "address compare, setup" slow max -to $compare_pins
foreach slice {0 1 2 3} {
  set pins [pins_of [format {^u_accumulator\.u_bank_slice%d\.g_lane\[[0-7]\]\.count} $slice] D]
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pins] 0]
  puts $margin [format "%-34s %8.3f  %s" "increment step, slice $slice" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

# Report the clock-gating checks
# Every gate is an integrated gating cell, so the check is the cell's own
# setup and hold on its enable pin.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"]
puts "clock gates: [llength $gate_pins] enable pins"
section "clock-gating check, setup" slow max -to $gate_pins
section "clock-gating check, hold" fast min -to $gate_pins

# Sum up the setup margin by unit pair
# Every endpoint within 1.5 ns of failing at the slow corner is counted once,
# with its worst path.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 1.5]
puts "endpoints within 1.5 ns at the slow corner: [llength $paths]"
set pairs [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [expr {[string match *u_macro* [get_full_name $start]] ? "macro" : "register"}]
  if {[$start is_top_level_port]} {
    set start_kind port
  }
  set key "[point_unit $start] $start_kind -> [point_unit $end]"
  set slack [get_property $path slack]
  dict lappend pairs $key $slack
}
puts $margin "\nendpoints within 1.5 ns of failing at the slow corner, by unit pair"
puts $margin [format "%-48s %8s %8s %8s" "start unit and kind -> end unit" "worst" "< 1.0" "< 1.5"]
set rows {}
dict for {key slacks} $pairs {
  set below 0
  foreach slack $slacks {
    if {$slack < 1.0} {
      incr below
    }
  }
  lappend rows [list $key [tcl::mathfunc::min {*}$slacks] $below [llength $slacks]]
}
foreach row [lsort -real -index 1 $rows] {
  puts $margin [format "%-48s %8.3f %8d %8d" {*}$row]
}

# Record the overall figures
puts $margin "\noverall worst slack"
foreach corner $corners {
  puts $margin [format "setup_%s_ns %.3f" $corner [worst_slack -max -scene $corner]]
  puts $margin [format "hold_%s_ns %.3f" $corner [worst_slack -min -scene $corner]]
}
close $margin
puts "paths written to $report and $out/paths_margin.txt"
