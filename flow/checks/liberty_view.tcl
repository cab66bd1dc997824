# Port slack of the block or of its timing model

set design $::env(VIEW_DESIGN)
set role $::env(VIEW_ROLE)
set clocks $::env(VIEW_CLOCKS)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

if {$role eq "block"} {
  # Read the routed block
  read_verilog $::env(VIEW_NETLIST)
  link_design $design
  read_spef $::env(VIEW_SPEF)

  # Drive the data inputs before the constraints
  # The clock pins stay undriven, as they were when the models were written.
  set data {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clocks} {
      lappend data $port
    }
  }
  set_driving_cell -lib_cell $::env(VIEW_DRIVER) $data
  set ::clock_tree_built 1
  set ::timing_model 1
  source $::env(VIEW_SDC)
} else {
  # Wrap the model in a top of its own
  read_liberty $::env(VIEW_MODEL)
  set buses {}
  set scalars {}
  foreach pin [get_lib_pins */$design/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0}]
      dict set buses $base [list $direction [expr {max($width, $bit + 1)}]]
    } else {
      dict set scalars $name $direction
    }
  }
  set names {}
  set declarations {}
  set connections {}
  dict for {base shape} $buses {
    lassign $shape direction width
    lappend names $base
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $base;"
    lappend connections ".$base\($base\)"
  }
  dict for {name direction} $scalars {
    if {![dict exists $buses $name]} {
      lappend names $name
      lappend declarations "  $direction $name;"
      lappend connections ".$name\($name\)"
    }
  }
  set handle [open $::env(VIEW_WRAPPER) w]
  puts $handle "module ${design}_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $::env(VIEW_WRAPPER)
  link_design ${design}_top
  source $::env(VIEW_SDC)
}

# Write the mean clock arrival and each port's worst slack
set handle [open $::env(VIEW_FIGURES) w]
foreach clock $clocks {
  set mean [expr {$role eq "block" ? [mean_clock_arrival $clock] : 0.0}]
  puts $handle "mean $clock $mean"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  puts $handle "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts $handle "end"
close $handle
puts "$role figures written to $::env(VIEW_FIGURES)"
