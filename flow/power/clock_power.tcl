# Clock network and register power by cell

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# Load the layout, its constraints and parasitics
read_def $::env(POWER_DEF)
set ::clock_tree_built $::env(POWER_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Annotate the window's activity, or leave the clocks alone at their full rate
# Pins on a clock network take the clock's rate unless a trace gives theirs,
# so with every other pin still, a register's figure is its clock pin's alone.
if {$::env(POWER_VCD) ne ""} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  report_activity_annotation
} else {
  set_power_activity -global -activity 0
  set_power_activity -input -activity 0
}
report_power -digits 6

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set gate_pattern {^sg13g2_slgcp_}
set buffer_pattern {^sg13g2_(buf|inv|dlygate|dlyb)}
set flop_pattern {^sg13g2_s?df}
set diode_pattern {^sg13g2_antenna}

# Walk each clock from its port through buffers and gates
# A segment is named by the gate that drives it, or by the port for the part
# ahead of the first gates. A cell of any other kind on a clock net is left
# without a segment, which the report counts as a failure.
set segment_of [dict create]
set gate_parent [dict create]
set flops {}
set unplaced {}
proc walk {net segment driver} {
  global segment_of gate_parent flops unplaced gate_pattern buffer_pattern flop_pattern diode_pattern
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[regexp $gate_pattern $master] && $pin eq "CLK"} {
      dict set segment_of $name $name
      dict set gate_parent $name $segment
      walk [[$inst findITerm GCLK] getNet] $name $name
    } elseif {[regexp $buffer_pattern $master]} {
      dict set segment_of $name $segment
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk [$out getNet] $segment $name
        }
      }
    } elseif {[regexp $flop_pattern $master] && $pin eq "CLK"} {
      lappend flops [list $name $segment $driver]
    } elseif {[regexp $diode_pattern $master] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    } else {
      lappend unplaced [list $name $master $pin [$net getName]]
    }
  }
}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port"
  }
  walk [$bterm getNet] "root:$port" "port:$port"
}

# Power of every cell, by its place in the clock network
proc power_row {name} {
  return [sta::instance_power [sta::find_instance $name] $::scene]
}
set out [open $::env(POWER_TABLE) w]
puts $out [join {kind name master segment parent internal switching leakage total} "\t"]
dict for {name segment} $segment_of {
  set master [[[$block findInst $name] getMaster] getName]
  if {[regexp $gate_pattern $master]} {
    puts $out [join [concat [list gate $name $master $segment [dict get $gate_parent $name]] [power_row $name]] "\t"]
  } else {
    puts $out [join [concat [list buffer $name $master $segment ""] [power_row $name]] "\t"]
  }
}
set clocked [dict create]
foreach entry $flops {
  lassign $entry name segment driver
  dict set clocked $name 1
  set master [[[$block findInst $name] getMaster] getName]
  puts $out [join [concat [list flop $name $master $segment $driver] [power_row $name]] "\t"]
}
foreach entry $unplaced {
  lassign $entry name master pin net
  puts $out [join [list unplaced $name $master $net $pin 0 0 0 0] "\t"]
}

# Every other cell, for the group totals
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $segment_of $name] || [dict exists $clocked $name]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp $flop_pattern [$master getName]]} {
    set kind register
  } else {
    set kind logic
  }
  puts $out [join [concat [list $kind $name [$master getName] "" ""] [power_row $name]] "\t"]
}
close $out
puts "power table: $::env(POWER_TABLE)"
