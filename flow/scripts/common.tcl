# Shared stage helpers

source $::env(SCRIPTS_DIR)/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  puts "stage $name written"
}

# Find the one instance of a master whose hierarchical name holds the given level
proc find_instance {master_pattern level} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp "(^|\[./\])${level}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_pattern under $level, found [llength $found]"
  }
  return [lindex $found 0]
}

proc instances_under {level} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|\[./\])${level}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_storage {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} [$master getName]]
}

# Collect the logic that feeds a set of instances
# The walk goes back from every input except the clock through logic cells
# and stops at flops, latches, clock gates, tie cells, macros and ports.
proc fanin_logic {members depth} {
  set seen [dict create]
  foreach inst $members {
    dict set seen [$inst getName] 1
  }
  set found {}
  set front $members
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[$master isBlock] || [is_storage $master] || [dict exists $seen [$driver getName]]} {
            continue
          }
          dict set seen [$driver getName] 1
          lappend found $driver
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return $found
}
