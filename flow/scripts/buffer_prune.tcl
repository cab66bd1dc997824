# Repair buffer pruning

proc net_load_pins {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_capacitance {net} {
  with_output_to_variable text {report_net -digits 5 [get_name [get_nets -quiet [$net getName]]]}
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
    error "no capacitance reported for net [$net getName]: $text"
  }
  return $capacitance
}

# Read the output limits of the standard cells
# The timer gives no limits by pin, so they come from the first Liberty
# file, which holds the standard cells.
set liberty [open [lindex $::env(LIB_FILES) 0]]
set cap_limits [dict create]
set cell ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
    set slew_limit $value
  } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value] && $cell ne ""} {
    dict set cap_limits $cell $value
  }
}
close $liberty

proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Take out repair buffers that no limit needs
# Repair splits many nets that break no limit, most of them seven or eight
# loads over a few hundred microns. A buffer of the given kinds goes where
# its driver can take the joined net within the fanout limit and within the
# given share of the slew and capacitance limits, and where it feeds no
# macro. The joined slew is the driver's slew scaled by the load, which
# overstates it. The driver must keep the given setup slack plus
# cost_factor times the delay that the added load costs it (twice its drive
# resistance times the load), because several buffers taken out along one
# path add up. Each pass touches a net only once, and the wires are
# estimated again before each pass.
proc prune_repair_buffers {kinds share min_slack cost_factor passes} {
  global cap_limits slew_limit fanout_limit
  set block [ord::get_db_block]
  set pattern "^([join $kinds |])\\d+\$"
  set pruned 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set touched [dict create]
    set names {}
    foreach inst [$block getInsts] {
      if {![regexp $pattern [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm X]
      if {$input eq "NULL" || $output eq "NULL"} {
        continue
      }
      set upper [$input getNet]
      set lower [$output getNet]
      if {$upper eq "NULL" || $lower eq "NULL" || [$upper getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $touched [$upper getName]] || [dict exists $touched [$lower getName]]} {
        continue
      }
      set driver ""
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      if {[net_load_pins $upper] - 1 + [net_load_pins $lower] > $fanout_limit} {
        continue
      }
      set driver_pin [get_pins "[get_name [get_cells [[$driver getInst] getName]]]/[[$driver getMTerm] getName]"]
      set slack [get_property $driver_pin slack_max]
      if {$slack eq "" || $slack < $min_slack} {
        continue
      }
      set driver_master [[[$driver getInst] getMaster] getName]
      if {![dict exists $cap_limits $driver_master] || [reaches_block $upper] || [reaches_block $lower]} {
        continue
      }
      set upper_cap [net_capacitance $upper]
      set joined_cap [expr {$upper_cap + [net_capacitance $lower]}]
      if {$joined_cap > $share * [dict get $cap_limits $driver_master]} {
        continue
      }
      set joined_slew [expr {[get_property $driver_pin slew_max] * $joined_cap / max($upper_cap, 1e-6)}]
      if {$joined_slew > $share * $slew_limit} {
        continue
      }
      set resistance [get_property [get_property $driver_pin liberty_port] drive_resistance]
      if {$slack < $min_slack + $cost_factor * 2.0 * $resistance * ($joined_cap - $upper_cap)} {
        continue
      }
      dict set touched [$upper getName] 1
      dict set touched [$lower getName] 1
      lappend names [$inst getName]
    }
    puts "buffer pruning pass $pass: [llength $names] buffers"
    if {[llength $names] == 0} {
      break
    }
    # An empty list would take out every buffer of the design.
    remove_buffers {*}$names
    incr pruned [llength $names]
  }
  puts "repair buffers pruned: $pruned"
  return $pruned
}
