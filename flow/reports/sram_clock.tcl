# SRAM clock arrival and hold

set results $::env(RESULTS_DIR)
set out $::env(SRAM_REPORT_DIR)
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
read_verilog $results/7_final.v
link_design $::env(DESIGN_NAME)
foreach corner $corners {
  puts "reading $results/7_final_$corner.spef for the $corner corner"
  read_spef -corner $corner $results/7_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read one path of a report into {slack launch capture library}
# The launch and capture figures are the clock arrivals at the start and end
# clock pins, and library is the pin's own hold or setup time.
proc worst_path {args} {
  set text [sta::redirect_string_begin]
  report_checks {*}$args -group_path_count 1 -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set slack ""
  set launch ""
  set capture ""
  set library ""
  set side launch
  foreach line [split $text "\n"] {
    if {[regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+[\^v] \S+/(CLK|A_CLK) } $line match time]} {
      set $side $time
    } elseif {[regexp {data arrival time} $line]} {
      set side capture
    } elseif {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+library (hold|setup) time} $line match time]} {
      set library $time
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line match time]} {
      set slack $time
      break
    }
  }
  if {$slack eq ""} {
    error "no path for report_checks $args"
  }
  return [list $slack $launch $capture $library]
}

# Report each SRAM
set report [open $out/sram_clock.rpt w]
set total_buffers 0
puts $report "Hold into the SRAM inputs at the fast and slow corners, setup into them and from A_CLK at the slow corner (ns)."
puts $report "Clock arrivals are those of the worst hold path: at the launching flop and at A_CLK."
puts $report ""
puts $report [format "%-34s %7s %7s %7s %7s | %7s %7s %7s %7s | %7s %7s | %5s" macro \
  f_launch f_clk f_hold f_slack s_launch s_clk s_hold s_slack setup_in read holdbuf]
foreach macro [get_cells *] {
  set cell [get_property $macro liberty_cell]
  if {$cell eq "" || ![get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $macro]
  set inputs {}
  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match A_BIST* $pin_name] && $pin_name ni {A_CLK A_DLY}} {
      lappend inputs $pin
    }
  }

  # Hold and setup into its inputs, and the read paths from its clock
  set fast [worst_path -to $inputs -path_delay min -corner fast]
  set slow [worst_path -to $inputs -path_delay min -corner slow]
  set setup [worst_path -to $inputs -path_delay max -corner slow]
  set read [worst_path -from [get_pins $name/A_CLK] -path_delay max -corner slow]

  # Count the hold buffers in the cones of its inputs
  set buffers 0
  foreach fanin [get_fanin -to $inputs -flat -only_cells] {
    if {[string match hold* [get_full_name $fanin]]} {
      incr buffers
    }
  }
  incr total_buffers $buffers
  puts $report [format "%-34s %7.3f %7.3f %7.3f %7.3f | %7.3f %7.3f %7.3f %7.3f | %7.3f %7.3f | %5d" $name \
    [lindex $fast 1] [lindex $fast 2] [lindex $fast 3] [lindex $fast 0] \
    [lindex $slow 1] [lindex $slow 2] [lindex $slow 3] [lindex $slow 0] \
    [lindex $setup 0] [lindex $read 0] $buffers]
}
puts $report ""
puts $report "hold buffers on SRAM inputs: $total_buffers"
close $report
set handle [open $out/sram_clock.rpt]
puts [string trimright [read $handle]]
close $handle
