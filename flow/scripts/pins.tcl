# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc bus_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command {apply {{a b} {expr {[bus_index $a] - [bus_index $b]}}}} $names]
}

# Place one pin at the given coordinate along its edge
# Horizontal layers leave the west and east edges, vertical ones the north
# and south edges. The pin reaches 1 um into the die, so its centre lies
# half of that inside.
proc pin_at {name edge layer along} {
  upvar die_width die_width die_height die_height
  switch $edge {
    west  { set location [list 0.5 $along]; set size {1.0 0.2} }
    east  { set location [list [expr {$die_width - 0.5}] $along]; set size {1.0 0.2} }
    south { set location [list $along 0.5]; set size {0.2 1.0} }
    north { set location [list $along [expr {$die_height - 0.5}]]; set size {0.2 1.0} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Find the corridor band between the halos of banks 1 and 2
set bank1_box [[find_instance RM_IHPSG13_1P_512x64* u_bank1] getBBox]
set bank2_box [[find_instance RM_IHPSG13_1P_512x64* u_bank2] getBBox]
set corridor_low [expr {[um [$bank2_box yMax]] + $macro_halo}]
set corridor_high [expr {[um [$bank1_box yMin]] - $macro_halo}]
set column_east [expr {[um [$bank1_box xMax]] + $macro_halo}]

# Lay out the corridor's pin stack
# From south to north the west edge holds the event pins, a gap of four
# pitches, then mmw_in[0] to mmw_in[135]. The stack is centred in the band
# and starts on a Metal3 track pair, so every pin sits on a track.
set event_pins [concat evt_valid evt_ready evt_mark [ports_matching evt_data*]]
set bus_in [ports_matching mmw_in*]
set bus_out [ports_matching mmw_out*]
if {[llength $bus_in] != 136 || [llength $bus_out] != 136} {
  error "expected 136 bits on each side of the bus, found [llength $bus_in] and [llength $bus_out]"
}
set stack_slots [expr {[llength $event_pins] + 4 + [llength $bus_in] - 1}]
set stack_height [expr {$stack_slots * $bus_pin_pitch}]
if {$stack_height > $corridor_high - $corridor_low} {
  error "the pin stack ([format %.2f $stack_height] um) is taller than the corridor band"
}
set stack_low [expr {($corridor_low + $corridor_high - $stack_height) / 2.0}]
set stack_low [expr {ceil($stack_low / $bus_pin_pitch) * $bus_pin_pitch}]

set y $stack_low
foreach name $event_pins {
  pin_at $name west $pin_layer $y
  set y [expr {$y + $bus_pin_pitch}]
}
set bus_low [expr {$y + 3 * $bus_pin_pitch}]

# Place the bus pins
# Bit i of mmw_in and bit i of mmw_out share one y, bit 135 northmost.
foreach name_in $bus_in name_out $bus_out {
  set bit [bus_index $name_in]
  if {$bit != [bus_index $name_out]} {
    error "bus bits out of step at $name_in and $name_out"
  }
  set y [expr {$bus_low + $bit * $bus_pin_pitch}]
  pin_at $name_in west $pin_layer $y
  pin_at $name_out east $pin_layer $y
}
puts [format "pins: bus from %.2f to %.2f um, corridor band %.2f to %.2f um" \
  $bus_low [expr {$bus_low + 135 * $bus_pin_pitch}] $corridor_low $corridor_high]

# Place the alert pins north of the catalog
# The catalog blocks Metal3 along its rows, so the stack starts above its halo.
set catalog_box [[find_instance RM_IHPSG13_1P_256x64* u_catalog] getBBox]
set y [expr {ceil(([um [$catalog_box yMax]] + $macro_halo + 5.0) / $bus_pin_pitch) * $bus_pin_pitch}]
foreach name [concat alert_valid alert_ready [ports_matching alert_data*]] {
  pin_at $name east $pin_layer $y
  set y [expr {$y + $bus_pin_pitch}]
}

# Place the ring pins on the north edge
# They are centred over the free north span between the bank column and
# u_line0, where the ring node is placed.
set side_pitch 1.92
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [ports_matching ring_in_data*] \
  ring_out_valid [ports_matching ring_out_data*]]
set line0_box [[find_instance RM_IHPSG13_1P_64x64* u_line0] getBBox]
set span_centre [expr {($column_east + [um [$line0_box xMin]] - $macro_halo) / 2.0}]
set x [expr {$span_centre - ([llength $ring_pins] - 1) * $side_pitch / 2.0}]
set x [expr {ceil($x / 0.48) * 0.48}]
foreach name $ring_pins {
  pin_at $name north Metal4 $x
  set x [expr {$x + $side_pitch}]
}

# Place clock, reset and scan pins on the south edge
# They sit between the column's halo and the catalog's, with clk in the
# middle of that span.
set south_pins [concat [ports_matching scan_in*] scan_en scan_mode clk rst_n [ports_matching scan_out*]]
set span_centre [expr {($column_east + [um [$catalog_box xMin]] - $macro_halo) / 2.0}]
set clock_slot [lsearch $south_pins clk]
set x [expr {ceil(($span_centre - $clock_slot * $side_pitch) / 0.48) * 0.48}]
foreach name $south_pins {
  pin_at $name south Metal4 $x
  set x [expr {$x + $side_pitch}]
}

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
