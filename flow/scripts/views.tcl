# Hand-off views

source $::env(SCRIPTS_DIR)/common.tcl
set design $::env(DESIGN_NAME)
set session $::env(VIEWS_SESSION)
set views $results/views
file mkdir $views

# Pick the corner of the session
# A timing model takes the slow corner's clock-to-output whenever several
# corners are loaded, so each corner gets a session of its own. The mode
# constraints are written at the slow corner, where the port budgets bind.
switch $session {
  layout { set corner "" }
  func - shift - capture { set corner slow }
  default {
    if {$session ni $::env(CORNERS)} {
      error "unknown views session $session"
    }
    set corner $session
  }
}
puts "views session $session"

# Read the final layout
set final $::env(FINAL_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {$corner ne ""} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $results/$final.odb
set block [ord::get_db_block]
if {$corner ne ""} {
  read_spef $results/${final}_$corner.spef
  set ::clock_tree_built 1
}

switch $session {
  layout {
    # Write the abstract
    # Every layer that the block uses is blocked over the whole die, so the
    # top reaches the block only at its pins and routes over it on TopMetal2.
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Check the abstract's layers and pins
    set handle [open $lef]
    set text [read $handle]
    close $handle
    foreach layer $forbidden_layers {
      set via [string map {Metal Via} $layer]
      if {[regexp "\\m($layer|$via)\\M" $text]} {
        error "the abstract has shapes on $layer"
      }
    }
    set pins [regexp -all -line {^  PIN } $text]
    if {$pins != [llength [$block getBTerms]]} {
      error "the abstract has $pins pins, the block [llength [$block getBTerms]]"
    }
    foreach net {VDD VSS} {
      if {![regexp "PIN $net\n\[^\n\]*\n\[^\n\]*\n *PORT\n *LAYER TopMetal1 ;" $text]} {
        error "supply pin $net is not on TopMetal1 in the abstract"
      }
    }
    puts "abstract $lef: $pins pins, supplies on TopMetal1, nothing on $forbidden_layers"

    # Copy the netlist and the stream
    file copy -force $results/$final.v $views/$design.v
    file copy -force $results/$final.gds $views/$design.gds
    puts "netlist and GDS copied to $views"
  }

  func - shift - capture {
    # Resolve the constraints of the mode
    # The port budgets refer to a register near the mean clock arrival of
    # this layout; the written file names that register's clock pin.
    set sdc [dict get [dict create func $::env(SDC_FILE) shift $::env(SDC_SHIFT_FILE) \
      capture $::env(SDC_CAPTURE_FILE)] $session]
    read_sdc $sdc
    write_sdc -no_timestamp $views/${design}_$session.sdc
    puts "constraints of $session from $sdc written to $views/${design}_$session.sdc"
  }

  default {
    # Time the corner
    set ::timing_model 1
    read_sdc $::env(SDC_FILE)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Write the timing model
    # The model leaves out the exceptions between the clock domains, which
    # name registers inside the block and no port.
    set model $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # Check that every signal port has a pin in the model
    set handle [open $model]
    set text [read $handle]
    close $handle
    set ports 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
      }
    }
    set pins [regexp -all {\mpin\s*\(} $text]
    if {$pins != $ports} {
      error "the $corner model has $pins pins for $ports signal ports"
    }
    puts "timing model $model: $pins pins"

    # Copy the corner's parasitics
    file copy -force $results/${final}_$corner.spef $views/${design}_$corner.spef
  }
}
