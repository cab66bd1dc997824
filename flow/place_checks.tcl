# Placement checks

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set sdc $::env(CHECK_SDC)

# Read the placed design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
puts "place checks: $stage read"

# Read the constraints as sign-off does
# The session runs under --no-guess, so a name that matches nothing stops it here.
read_sdc $sdc
puts "place checks: [file tail $sdc] read"

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach fault $faults {
  puts "place checks: $fault"
}
set state [expr {[llength $faults] ? "fail" : "pass"}]
check_run -note [list macros $state "[llength $macros] macros, [llength $faults] faults"]

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$open_pins < 10} {
        puts "place checks: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open_pins
    }
  }
}
set state [expr {$open_pins ? "fail" : "pass"}]
check_run -note [list supply_pins $state "$open_pins supply pins unconnected"]

# Check placement, supply grids, timed endpoints and clocked registers
puts "place checks: running the layout's own checks"
check_run {placement power_grid timed clocked}
