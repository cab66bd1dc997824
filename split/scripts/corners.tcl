# Corner handling of the split-bank derivative
# The block's, except that the count of electrical violations, which starts
# a round of routed repair, takes in the SRAM inputs as well. In the
# derivative the catalog's mask inputs came out 4 ps over their slew limit at
# the fast corner, and the block's count, which leaves out every macro pin,
# let that stand.

source flow/scripts/corners.tcl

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
      continue
    }

    # Count an SRAM pin unless it is a data output, whose Liberty allows no load
    set iterm [$inst findITerm [regsub {^.*/} [lindex $line 0] {}]]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
