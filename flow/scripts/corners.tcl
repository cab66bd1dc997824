# Corners, clock trees and stage reports

# Read the views of every corner
# Placement times the slow corner alone. From the clock tree on, hold is
# repaired and reported at the fast corner as well, so each corner gets its
# own Liberty set.
proc read_corner_libraries {} {
  define_corners {*}$::env(CORNERS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Load a stage at every corner
# The constraints are read once here. Behind the tree the SDC propagates the
# clocks and takes the port budgets from the mean clock arrival. Estimates
# follow the extraction rules that sign-off extracts with, because the
# platform's layer values read the long sweep paths far too fast.
proc load_corners {name tree_built} {
  read_corner_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
}

# Tell the cells of a clock network from its sinks
proc is_clock_cell {master} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]
}

# Walk the clock networks from the clock ports
# Returns {net load_pin ...} pairs for every net of the trees, and stops at
# registers and macros. Gates, buffers and inverters are followed through
# their outputs.
proc clock_tree_pins {} {
  set block [ord::get_db_block]
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      lappend front $net
    }
  }
  set seen [dict create]
  set pairs {}
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pairs [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[is_clock_cell $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return $pairs
}

# Find the worst clock slews at each corner
# Returns {corner {cells {slew pin} sinks {slew pin}}}, the slowest edge at
# the inputs of the tree's own cells and at the clock pins of registers and
# macros.
proc worst_clock_slews {} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach {net pin_name} [clock_tree_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set inst [$block findInst [regsub {/[^/]+$} $pin_name {}]]
    set kind [expr {[is_clock_cell [$inst getMaster]] ? "cells" : "sinks"}]
    foreach corner $::env(CORNERS) {
      with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
      set slew 0.0
      foreach {match low high} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
        set slew [expr {max($slew, $high)}]
      }
      if {![dict exists $worst $corner $kind] || $slew > [lindex [dict get $worst $corner $kind] 0]} {
        dict set worst $corner $kind [list $slew $pin_name]
      }
    }
  }
  return $worst
}

# Report the trees at each corner
proc report_clock_trees {path} {
  file delete $path
  foreach corner $::env(CORNERS) {
    foreach command [list \
      [list report_clock_skew -scenes $corner -digits 3] \
      [list report_clock_skew -hold -scenes $corner -digits 3] \
      [list report_clock_latency -scenes $corner -digits 3]] {
      tee -file $path -append $command
    }
  }
  set report [open $path a]
  dict for {corner kinds} [worst_clock_slews] {
    dict for {kind worst} $kinds {
      set line [format "worst clock slew at %s, %s: %.3f ns at %s" $corner $kind {*}$worst]
      puts $report $line
      puts $line
    }
  }
  close $report
}

# Write the timing figures of a stage
# The report holds one figure a line, its name and then its value.
proc report_stage_figures {stage} {
  set path $::env(REPORTS_DIR)/$stage.rpt
  set report [open $path w]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      puts $report [format "%-28s %.3f" ${label}_wns_${corner}_ns [worst_slack -$side -scene $corner]]
      puts $report [format "%-28s %.3f" ${label}_tns_${corner}_ns [total_negative_slack -$side -scene $corner]]
    }
  }
  puts $report [format "%-28s %d" slew_violations [sta::max_slew_violation_count]]
  puts $report [format "%-28s %d" capacitance_violations [sta::max_capacitance_violation_count]]
  puts $report [format "%-28s %d" fanout_violations [sta::max_fanout_violation_count]]
  puts $report [format "%-28s %d" electrical_outside_macros [electrical_violations]]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $report [format "%-28s %d" cells $cells]
  close $report
  puts "figures of $stage:"
  puts [string trimright [read [set handle [open $path]]]]
  close $handle
}

# Read the cut layers' resistance from the technology LEF
proc lef_cut_resistances {} {
  set resistances {}
  set layer ""
  set cut 0
  set handle [open $::env(TECH_LEF)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  close $handle
  if {[dict size $resistances] == 0} {
    error "no cut layer resistance in $::env(TECH_LEF)"
  }
  return $resistances
}

# Extract the routed wires for every corner
# Sign-off extracts with the same rules, the kit's cut resistances and one
# process corner, and then scales all capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, so each corner reads a copy of the SPEF with its
# own capacitance unit. The platform's RC settings, which the placement
# estimates use, put every via at a tenth of the technology LEF's
# resistance, so the cuts get the LEF's figures back before extraction. A
# leaf clock net with 40 vias read 0.15 ns of slew at the slow corner on the
# platform's figures, where sign-off read 0.21 ns at the typical one. The
# constraints are read again on the extracted wires, so that the port
# budgets count from the mean clock arrival that sign-off sees. Without it
# the west bus inputs read about 0.04 ns better in the flow than at sign-off.
proc read_corner_parasitics {stage keep} {
  set nominal $::env(RESULTS_DIR)/$stage.spef
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT\s+\S+\s+(\S+)$} $text "*C_UNIT $scale \\1" scaled]} {
      error "$nominal has no capacitance unit"
    }
    set path $::env(RESULTS_DIR)/${stage}_$corner.spef
    set handle [open $path w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $path
    if {!$keep} {
      file delete $path
    }
  }
  if {!$keep} {
    file delete $nominal
  }
  read_sdc $::env(SDC_FILE)
}

# Count the electrical violations outside the macros
# The SRAM Liberty allows no load on A_DOUT at all, so those pins always
# fail capacitance and are left to the sign-off's list of macro pins.
proc electrical_violations {} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set count 0
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    set inst [$block findInst [regsub {/[^/]+$} [lindex $line 0] {}]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

# Count the markers in a report of the router
proc route_violations {path} {
  set count 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
