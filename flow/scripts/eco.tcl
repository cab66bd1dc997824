# Routed timing repair

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(ROUTER_HOOKS)
load_corners 5_route 1
set block [ord::get_db_block]

# Record every net's pins and their places
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}

# Find the register clock pins whose slew is over the limit, by net
# Sign-off holds every register's clock pin to 150 ps at the typical corner.
# The tree meets that when it is built, but a leaf net that the router takes
# round a crowded region can lose it. The SRAM clock pins are outside that
# limit.
proc slow_clock_sinks {limit} {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach {net_name pin_name} [clock_tree_pins] {
    set inst [$block findInst [regsub {/[^/]+$} $pin_name {}]]
    if {[is_clock_cell [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[get_property [get_pins $pin_name] slew_max] > $limit} {
      dict lappend sinks $net_name $pin_name
    }
  }
  return $sinks
}

# Repair in rounds until nothing violates
# Each round times the extracted wires, repairs on them, and routes the
# touched nets again. A design that violates nothing and meets the hold
# margin is left as it is.
# Extraction drops the router's patches, so the design is saved before it.
set round 0
while {1} {
  save_stage 6_eco
  read_corner_parasitics 6_eco 0
  report_stage_figures 6_eco_$round
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set electrical [electrical_violations]
  set slow_clocks [slow_clock_sinks $eco_clock_slew_limit]
  set state [format "setup %.3f ns, hold %.3f ns, %d electrical violations, %d clock nets over %.3f ns" \
    $setup $hold $electrical [dict size $slow_clocks] $eco_clock_slew_limit]
  if {$setup >= 0.0 && $hold >= $eco_hold_margin && $electrical == 0 && [dict size $slow_clocks] == 0} {
    puts "round $round: $state, nothing to repair"
    break
  }
  if {$round == $eco_rounds} {
    puts "WARNING: $state after $round rounds of repair"
    break
  }
  incr round
  puts "round $round: repairing $state"
  set before [net_shapes]

  # Repair on the extracted wires
  remove_fillers
  global_route -start_incremental

  # Give the far end of each slow clock net a buffer of its own
  # The wire of such a net, not its driver, sets the slew, so the pins over
  # the limit are moved behind a clock buffer placed among them. They are
  # then clocked one buffer later, and the repair below sees that.
  dict for {net_name pins} $slow_clocks {
    set x 0.0
    set y 0.0
    foreach pin_name $pins {
      set box [[$block findInst [regsub {/[^/]+$} $pin_name {}]] getBBox]
      set x [expr {$x + [um [$box xMin]] / [llength $pins]}]
      set y [expr {$y + [um [$box yMin]] / [llength $pins]}]
    }
    set buffer [insert_buffer -buffer_cell $eco_clock_split_buffer -load_pins $pins -buffer_name clkbuf_split \
      -net_name clknet_split -location [list $x $y]]
    puts [format "clock net %s: %d pins behind %s at (%.1f, %.1f)" $net_name [llength $pins] [get_name $buffer] $x $y]
  }
  if {$electrical > 0} {
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold_misses $eco_hold_margin
  detailed_placement
  check_placement -verbose

  # Take up the wires of every net that changed
  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "nets touched by the repair: $touched"

  # Route the touched nets and fill again
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [route_violations $reports/6_eco_drc.rpt]
  if {$violations > 0} {
    save_stage 6_eco
    error "the router left $violations violations after the repair, listed in $reports/6_eco_drc.rpt"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# Report the saved design
file copy -force $reports/6_eco_$round.rpt $reports/6_eco.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/6_eco_hold.rpt
