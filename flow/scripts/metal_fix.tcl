# Metal fix on the routed layout

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/change_edit.tcl
source $::env(SCRIPTS_DIR)/metal_fix_settings.tcl
source $::env(SCRIPTS_DIR)/metal_fix_edit.tcl
source $::env(CHECK_HOOKS)
read_corner_libraries
read_db $results/9_final.odb
set block [ord::get_db_block]
file mkdir $metal_fix_work

# Record every cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Stop on any cell that is not as it was at the start
proc check_cells {start when} {
  set now [cell_places]
  set faults {}
  dict for {name place} $start {
    if {![dict exists $now $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $now $name] ne $place} {
      lappend faults "$name changed from {$place} to {[dict get $now $name]}"
    }
  }
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] cells differ from the start $when: [join [lrange $faults 0 9] {; }]"
  }
  puts "all [dict size $now] cells as at the start $when"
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

# List the metal and cut layers of a net's wire
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
}

# Read the named nets' entries from the NETS section of a DEF
proc def_net_entries {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set entries [dict create]
  set handle [open $path]
  set inside 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {[regexp {^\s+- (\S+)} $line -> name] && ![dict exists $wanted $name]} {
      set name ""
    }
    if {$name ne ""} {
      dict append entries $name "$line\n"
    }
  }
  close $handle
  return $entries
}

# Give a net the wire of its DEF entry
# The entry is a regular net's routing as the router writes it: paths of
# points, vias and rectangles.
proc encode_wiring {net entry} {
  set start [string first "+ ROUTED" $entry]
  if {$start < 0} {
    return
  }
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set text [string map {( " ( " ) " ) " ; " "} [string range $entry [expr {$start + 8}] end]]
  set words [regexp -all -inline {\S+} $text]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set new_path 1
  set rect 0
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$new_path} {
      set layer [$tech findLayer $word]
      if {$layer eq "NULL"} {
        error "no layer $word in the wiring of [$net getName]"
      }
      $encoder newPath $layer ROUTED
      set new_path 0
    } elseif {$word eq "NEW"} {
      set new_path 1
    } elseif {$word eq "RECT"} {
      set rect 1
    } elseif {$word eq "("} {
      set end [lsearch -exact -start $index $words ")"]
      set values [lrange $words [expr {$index + 1}] [expr {$end - 1}]]
      set index $end
      if {$rect} {
        $encoder addRect {*}$values
        set rect 0
      } else {
        lassign $values point_x point_y extension
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension 0
        }
      }
    } elseif {[set via [$tech findVia $word]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$block findVia $word]] ne "NULL"} {
      $encoder addVia $via
    } else {
      error "unexpected $word in the wiring of [$net getName]"
    }
    incr index
  }
  $encoder end
}

proc routing_text {entry} {
  set start [string first "+ ROUTED" $entry]
  return [expr {$start < 0 ? "" : [string range $entry $start end]}]
}

# Make the edits
set start_cells [cell_places]
set before [net_pins]
fix_ring_node $metal_fix_cluster
foreach line $::metal_fix_moves {
  puts "moved $line"
}
check_cells $start_cells "after the edits"

# Find the nets whose pins changed
set rerouted {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend rerouted $name
  }
}
puts "nets whose pins changed: [llength $rerouted]"

# Find the logic left without a load
set unloaded {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    lappend unloaded "[$driver getName] [[$driver getMaster] getName] $name"
    puts "unloaded [$driver getName] on $name"
  }
}

# Check the layers of the old wires and take them up
set old_wires [dict create]
foreach name $rerouted {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  dict set old_wires $name [list $layers [wire_length $net]]
  set outside {}
  foreach layer $layers {
    if {$layer ni $metal_fix_layers} {
      lappend outside $layer
    }
  }
  if {[llength $outside] > 0} {
    puts "rerouting $name changes [join $outside {, }]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets in a session of their own
# That session reads the patched layout from its DEF and holds every other
# net's wire, so only the changed nets' wiring comes back.
write_def $metal_fix_work/patched.def
set handle [open $metal_fix_work/nets.txt w]
puts $handle [join $rerouted "\n"]
close $handle
exec {*}$::env(METAL_FIX_ROUTE_SESSION) >@ stdout 2>@ stderr

# Splice the new wiring in
set routed [def_net_entries $metal_fix_work/routed.def $rerouted]
foreach name $rerouted {
  if {![dict exists $routed $name]} {
    error "no entry of $name in $metal_fix_work/routed.def"
  }
  set net [$block findNet $name]
  encode_wiring $net [dict get $routed $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "$name has no wire after routing"
  }
}
check_cells $start_cells "after routing"
set faults [wiring_faults]
if {$faults > 0} {
  error "the spliced wiring has $faults faults"
}

# Check the layers of the new wires
set new_wires [dict create]
set changed_layers {}
foreach name $rerouted {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  dict set new_wires $name [list $layers [wire_length $net]]
  foreach layer $layers {
    if {$layer ni $metal_fix_layers} {
      puts "rerouted $name lies on $layer"
    }
  }
  set changed_layers [lsort -unique [concat $changed_layers $layers [lindex [dict get $old_wires $name] 0]]]
}
puts "layers of the rerouted nets: [join $changed_layers {, }]"

# Save the fix and check the splice against the router's DEF
save_stage 10_metal_fix
write_def $results/10_metal_fix.def
set written [def_net_entries $results/10_metal_fix.def $rerouted]
foreach name $rerouted {
  if {[routing_text [dict get $written $name]] ne [routing_text [dict get $routed $name]]} {
    error "the wiring of $name differs from the router's"
  }
}
puts "wiring of [llength $rerouted] nets spliced as routed"

# Write the record
# The cluster's cells whose output stays open stay spare, with their inputs
# on the tie nets.
set record [open $reports/10_metal_fix.txt w]
foreach line $::metal_fix_moves {
  puts $record "moved $line"
}
foreach line $::metal_fix_spares {
  puts $record "spare_used $line"
}
set spare_left {}
foreach inst [$block getInsts] {
  if {![string match ${metal_fix_cluster}_* [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 0} {
      set open 0
    }
  }
  if {$open || [string match ${metal_fix_cluster}_tie_* [$inst getName]]} {
    lappend spare_left "[$inst getName] [[$inst getMaster] getName]"
  }
}
foreach line [lsort $spare_left] {
  puts $record "spare_left $line"
}
foreach name $rerouted {
  lassign [dict get $old_wires $name] old_layers old_length
  lassign [dict get $new_wires $name] layers length
  puts $record [format "rerouted %s old {%s} %.2f um new {%s} %.2f um" $name $old_layers $old_length $layers $length]
}
foreach line $unloaded {
  puts $record "unloaded $line"
}
puts $record "layers $changed_layers"
close $record
puts [format "pins moved %d, spares used %d, spares left %d, nets rerouted %d, cells unloaded %d" \
  [llength $::metal_fix_moves] [llength $::metal_fix_spares] [llength $spare_left] [llength $rerouted] \
  [llength $unloaded]]

# Time the fix on extracted wires
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_corner_parasitics 10_metal_fix 0
report_stage_figures 10_metal_fix
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/10_metal_fix_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/10_metal_fix_hold.rpt
set figures [dict create func [list [worst_slack -max] [worst_slack -min] [electrical_violations]]]

# Report the paths through the used spares
set spare_report $reports/10_metal_fix_spares.rpt
file delete $spare_report
set spare_slacks {}
foreach line $::metal_fix_spares {
  set pin [get_pins [lindex $line 0]/Y]
  set slacks {}
  foreach side {max min} {
    tee -file $spare_report -append [list report_checks -path_delay $side -through $pin \
      -format full_clock_expanded -digits 3]
    lappend slacks [get_property [lindex [find_timing_paths -path_delay $side -through $pin] 0] slack]
  }
  lappend spare_slacks [format "func through %s setup %.3f ns, hold %.3f ns" [get_full_name $pin] {*}$slacks]
}

# Time the shift mode
# The first mode named takes the place of the functional one, with its
# corners and parasitics.
set_mode shift
read_sdc $::env(SDC_SHIFT_FILE)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/10_metal_fix_shift_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/10_metal_fix_shift_hold.rpt
dict set figures shift [list [worst_slack -max] [worst_slack -min] [electrical_violations]]

# Compare with the start layout
# The start's figures come from its own final stage, in the functional mode.
set timing_lines {}
if {[file exists $reports/9_final.rpt]} {
  set handle [open $reports/9_final.rpt]
  set start [read $handle]
  close $handle
  set setup [expr {min([dict get $start setup_wns_slow_ns], [dict get $start setup_wns_fast_ns])}]
  set hold [expr {min([dict get $start hold_wns_slow_ns], [dict get $start hold_wns_fast_ns])}]
  lappend timing_lines [format "start func setup %.3f ns, hold %.3f ns" $setup $hold]
}

# Stop where the fix needs repair
# A repair would need new cells, which a metal fix can't have, so a negative
# slack or an electrical violation stops the stage to be mended at its cause.
set failed {}
dict for {mode values} $figures {
  lassign $values setup hold electrical
  set state [format "%s setup %.3f ns, hold %.3f ns, %d electrical violations" $mode $setup $hold $electrical]
  lappend timing_lines $state
  if {$setup < 0.0 || $hold < 0.0 || $electrical > 0} {
    lappend failed $state
  }
}
set record [open $reports/10_metal_fix.txt a]
foreach line [concat $timing_lines $spare_slacks] {
  puts $record "timing $line"
  puts $line
}
close $record
if {[llength $failed] > 0} {
  error "the fix needs repair: [join $failed {; }]"
}
puts "the fix needs no repair"
