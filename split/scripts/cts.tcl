# Clock tree

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
load_corners 3_place 0
set block [ord::get_db_block]

# Drop the unit fences
# The tree builder keeps its buffers out of every region, which left the
# west bus stage's buffers in channel A, 300 um from their flops. Placement
# is done, so the fences are dropped and the bus stages are held to their
# reach below.
foreach region [$block getRegions] {
  puts "dropping region [$region getName]"
  odb::dbRegion_destroy $region
}

# Buffer the ports
# Sign-off wants a buffer at every port that switches, and placement left
# the ports that meet a register or a gate directly without one.
buffer_ports
detailed_placement

# Hold the port buffers at their pins
# Setup repair at 150 MHz moved the alert_ready buffer 300 um into the core,
# which hung 430 um of wire on the neighbour's driver and left the timing
# model 9 ps optimistic at that port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Build the trees through the clock gates
# Every cell of the kit has a fanout limit of 8, the tree's leaves included.
# The upper nets get no non-default rule. Sign-off read the ruled nets from
# the DEF at twice the resistance that the router's extraction gave them, so
# hold behind them was about 0.1 ns worse at sign-off than in the flow.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -buf_list $cts_buffers -apply_ndr none
report_cts -out_file $reports/4_cts_tree.rpt

# Buffer the clock nets left without a tree
# The builder leaves a gate with a few sinks driving them directly, which
# sign-off counts as a clock without a tree. The SRAM gates are such nets.
set unbuilt [dict create]
foreach {name pin} [clock_tree_pins] {
  set driver ""
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    continue
  }
  set load [$block findInst [regsub {/[^/]+$} $pin {}]]
  if {![is_clock_cell [$load getMaster]]} {
    dict incr unbuilt $name
  }
}
dict for {name sinks} $unbuilt {
  if {$sinks > $cts_small_tree} {
    error "clock net $name drives $sinks sinks without a tree"
  }
  set buffer [insert_buffer -net $name -buffer_cell $cts_small_tree_buffer -buffer_name clkbuf_small]
  puts "clock net $name: $sinks sinks behind [get_name $buffer]"
}

# Read the constraints behind the tree
# The clocks are propagated from here on, and the port budgets count from
# the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_figures 4_1_tree

# Repair setup
# Setup is repaired ahead of the SRAM clocks, because it sizes down cells on
# paths into the SRAMs and left them short of hold after the clocks had been
# moved for it.
repair_timing -setup
report_stage_figures 4_1_setup

# Clock the SRAMs early
# The SRAM inputs need about 0.4 ns of hold at the fast corner and 1.0 ns at
# the slow one, and the tree clocks each SRAM's gate with the flops that
# launch into it. Each SRAM gate is moved up its own unit's tree, never past
# the unit's gate, to the lowest point whose arrival covers the hold that its
# inputs miss, and is placed beside that point's driver. Its buffer then
# drives the long wire to the macro.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Read the earliest and latest arrival at a pin, which are the fast corner's
# and the slow corner's
proc pin_arrivals {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc hold_slack {pins scene} {
  set paths [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set sram_clocks {}
foreach {name pin_name} [clock_tree_pins] {
  set macro [$block findInst [regsub {/[^/]+$} $pin_name {}]]
  if {![[$macro getMaster] isBlock]} {
    continue
  }

  # Find the macro's own gate behind its clock buffers
  set buffers {}
  set gate ""
  set net [$block findNet $name]
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {lgcp} $master]} {
      set gate $inst
      break
    } else {
      break
    }
  }
  if {$gate eq ""} {
    error "[$macro getName] has no clock gate of its own"
  }
  set gate_clock [$gate findITerm CLK]

  # Measure the hold that its inputs miss before repair
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lappend sram_clocks $gate $inputs
  set need_fast [expr {$::env(HOLD_SLACK_MARGIN) - [hold_slack $inputs fast]}]
  set need_slow [expr {$::env(HOLD_SLACK_MARGIN) - [hold_slack $inputs slow]}]
  lassign [pin_arrivals $gate_clock] gate_fast gate_slow
  puts [format "%s: gate %s at %.3f ns fast, %.3f ns slow; inputs miss %.3f ns fast, %.3f ns slow" \
    [$macro getName] [$gate getName] $gate_fast $gate_slow $need_fast $need_slow]
  if {$need_fast <= 0 && $need_slow <= 0} {
    continue
  }

  # Walk up the unit's tree to the lowest point that covers it
  set chosen ""
  set net [$gate_clock getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {![regexp {lgcp} $master]} {
      break
    }
    set higher [[$inst findITerm [expr {[regexp {lgcp} $master] ? "GCLK" : "X"}]] getNet]
    if {[net_loads $higher] >= $cts_fanout_limit} {
      if {[regexp {lgcp} $master]} {
        break
      }
      continue
    }
    set chosen $higher
    lassign [pin_arrivals [net_driver $higher]] arrival_fast arrival_slow
    if {$gate_fast - $arrival_fast >= $need_fast && $gate_slow - $arrival_slow >= $need_slow} {
      break
    }
    if {[regexp {lgcp} $master]} {
      break
    }
  }
  if {$chosen eq ""} {
    puts "[$macro getName]: no point of its tree has room"
    continue
  }

  # Hang the gate there and place it and its buffers beside the driver
  set driver [[net_driver $chosen] getInst]
  $gate_clock disconnect
  $gate_clock connect $chosen
  set location [list [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  foreach inst [concat [list $gate] $buffers] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  foreach inst $buffers {
    $inst swapMaster [[ord::get_db] findMaster $cts_sram_clock_buffer]
  }
  lassign [pin_arrivals [net_driver $chosen]] arrival_fast arrival_slow
  puts [format "%s: gate hung on %s (%s), %.3f ns fast and %.3f ns slow earlier" [$macro getName] \
    [$chosen getName] [$driver getName] [expr {$gate_fast - $arrival_fast}] [expr {$gate_slow - $arrival_slow}]]

  # Buffer the gate's enable beside its driver
  # The enable net also drives the macro's A_MEN. Its wire to the moved gate
  # left A_MEN with a slew of up to 2.2 ns at the slow corner once routed,
  # against a limit of 0.6 ns, though the placed estimate met it.
  set enable [net_driver [[$gate findITerm GATE] getNet]]
  set box [[$enable getInst] getBBox]
  set buffer [insert_buffer -buffer_cell $cts_sram_enable_buffer -load_pins [list "[$gate getName]/GATE"] \
    -buffer_name sram_enable -net_name sram_enable -location [list [um [$box xMin]] [um [$box yMin]]]]
  puts "[$macro getName]: gate enable behind [get_name $buffer]"
}
detailed_placement
estimate_parasitics -placement

# Clock the flops that launch into the SRAMs later
# Where an SRAM gate hangs at the top of its unit's tree and its inputs still
# miss the hold margin at either corner, the gate of the flops that launch
# into them gets a clock buffer ahead of its clock pin, up to three. This
# gives every input of the SRAM hold for the cost of one cell, and takes
# setup from the paths into the SRAM, which keep over 1 ns at the slow
# corner. A gate above the SRAM's own gate is never delayed.
proc clock_gate_of {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the registers on port paths under each gate
# Sign-off holds their clock within 0.5 ns of the mean arrival at the slow
# corner, so a delay that takes one of them past the limit, less a margin,
# is taken back and its gate is delayed no further. The chains' scan_out
# flops are such registers, and one of them sits behind a bank's step gate.
proc port_registers_by_gate {} {
  set block [ord::get_db_block]
  set found [dict create]
  set points {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend points [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend points [get_full_name [get_property $path startpoint]]
  }
  foreach point $points {
    set flop [$block findInst [regsub {/[^/]+$} $point {}]]
    if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
      continue
    }
    set gate [clock_gate_of [[$flop findITerm CLK] getNet]]
    if {$gate ne ""} {
      dict set found [$gate getName] [$flop getName] [$flop findITerm CLK]
    }
  }
  return $found
}

proc port_skew_exceeded {gate_name port_registers} {
  if {![dict exists $port_registers $gate_name]} {
    return 0
  }
  set mean [mean_clock_arrival clk slow]
  dict for {flop clock_pin} [dict get $port_registers $gate_name] {
    set arrival [lindex [pin_arrivals $clock_pin] 1]
    if {$arrival - $mean > $::cts_port_skew_limit - $::cts_port_skew_margin} {
      puts [format "%s: port register %s at %.3f ns, %.3f ns after the mean" $gate_name $flop $arrival \
        [expr {$arrival - $mean}]]
      return 1
    }
  }
  return 0
}

# Take a clock buffer out from ahead of a gate
proc take_back_delay {gate buffer} {
  set clock_pin [$gate findITerm CLK]
  set delayed [$clock_pin getNet]
  set source [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}

# Delay the leaf buffers of a gate's tree that clock none of the given flops
proc delay_leaves {gate spared buffer_cell} {
  set by_net [dict create]
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set sinks {}
      set inner 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
          set inner 1
        } else {
          lappend sinks [[$load getInst] getName]
        }
      }
      if {$inner} {
        lappend front $output
        continue
      }
      set keeps_port 0
      foreach sink $sinks {
        if {$sink in $spared} {
          set keeps_port 1
        }
      }
      if {!$keeps_port} {
        dict lappend by_net [$net getName] "[$inst getName]/A"
      }
    }
  }
  set count 0
  dict for {net pins} $by_net {
    set first [[ord::get_db_block] findInst [regsub {/A$} [lindex $pins 0] {}]]
    set box [$first getBBox]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name clkbuf_delay \
      -net_name clknet_delay -location [list [um [$box xMin]] [um [$box yMin]]]
    incr count [llength $pins]
  }
  return $count
}

set port_registers [port_registers_by_gate]
set held_gates {}

for {set round 1} {$round <= $cts_launch_delay_limit} {incr round} {
  set late [dict create]
  foreach {gate inputs} $sram_clocks {
    set above {}
    for {set step $gate} {$step ne ""} {set step [clock_gate_of [[$step findITerm CLK] getNet]]} {
      lappend above [$step getName]
    }
    foreach path [concat \
        [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] \
        [find_timing_paths -to $inputs -path_delay min -scenes slow -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]] {
      set start [get_full_name [get_property $path startpoint]]
      set flop [$block findInst [regsub {/[^/]+$} $start {}]]
      if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
        continue
      }
      set launch [clock_gate_of [[$flop findITerm CLK] getNet]]
      if {$launch ne "" && [$launch getName] ni $above && [$launch getName] ni $held_gates} {
        dict incr late [$launch getName]
      }
    }
  }
  if {[dict size $late] == 0} {
    break
  }
  set inserted [dict create]
  dict for {name paths} $late {
    set gate [$block findInst $name]
    set box [$gate getBBox]
    set buffer [insert_buffer -buffer_cell $cts_launch_delay_buffer -load_pins [list $name/CLK] \
      -buffer_name clkbuf_delay -net_name clknet_delay -location [list [um [$box xMin]] [um [$box yMin]]]]
    puts "round $round: $name launches $paths short hold paths into an SRAM, delayed by [get_name $buffer]"
    dict set inserted $name [get_name $buffer]
  }
  detailed_placement
  estimate_parasitics -placement

  # Move delays that break the port skew to the leaves
  # Such a delay is taken back from the gate and put ahead of each leaf
  # buffer of the gate's tree that clocks no port register, so only the
  # port registers' own leaves are left to hold repair.
  set taken_back 0
  dict for {name buffer} $inserted {
    if {[port_skew_exceeded $name $port_registers]} {
      set gate [$block findInst $name]
      take_back_delay $gate [$block findInst $buffer]
      lappend held_gates $name
      set spared [dict keys [dict get $port_registers $name]]
      set leaves [delay_leaves $gate $spared $cts_launch_delay_buffer]
      puts "round $round: delay of $name moved to $leaves of its leaves, sparing [llength $spared] port registers"
      set taken_back 1
    }
  }
  if {$taken_back} {
    detailed_placement
    estimate_parasitics -placement
  }
}
report_stage_figures 4_2_sram

# Clock the read captures later
# An SRAM read takes up to 6.9 ns from the macro's clock at the slow corner,
# so at a short period the flops that capture its outputs must be clocked
# well after the macro. Where a macro's reads miss the margin, the repair
# buffers on its output nets come out, since each costs 0.1 ns there, and
# the gates of its capture flops get a clock buffer ahead of their clock
# pins in each round. The output nets are then kept from repair, which
# buffers them again while the read misses.
proc read_captures {macro} {
  set buffers {}
  set pins {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set front [list [$iterm getNet]]
    while {[llength $front] > 0} {
      set net [lindex $front end]
      set front [lrange $front 0 end-1]
      lappend nets $net
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
          lappend buffers $inst
          lappend front [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_s?df} $master]} {
          lappend pins [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return [list $buffers $pins $nets]
}

proc setup_slack {pins} {
  set paths [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set read_repaired 0
set read_steps [dict create]
foreach inst $macros {
  lassign [read_captures $inst] buffers pins nets
  if {[llength $pins] == 0 || [setup_slack $pins] >= $cts_read_margin} {
    continue
  }
  dict set read_steps [$inst getName] "output buffers taken out"
  puts [format "%s: reads miss by %.3f ns against a margin of %.3f ns" [$inst getName] \
    [expr {$cts_read_margin - [setup_slack $pins]}] $cts_read_margin]
  set read_repaired 1

  # Take the repair buffers off the output nets
  # The derivative's catalog then drove its capture strip directly, and two
  # of its outputs stood over their 64 fF limit after routing, so the
  # derivative keeps the buffers and delays the capture clock alone.
  if {!$cts_read_buffers_kept && [llength $buffers] > 0} {
    set names {}
    foreach buffer $buffers {
      lappend names [$buffer getName]
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
    lassign [read_captures $inst] buffers pins nets
    puts [format "%s: %d output buffers taken out, reads at %.3f ns" [$inst getName] [llength $names] \
      [setup_slack $pins]]
  }
  if {$cts_read_buffers_kept} {
    dict set read_steps [$inst getName] "output buffers kept"
  } else {
    foreach net $nets {
      set_dont_touch [get_nets [$net getName]]
    }
  }

  # Delay the capture gates a buffer at a time
  set gates [dict create]
  foreach pin $pins {
    set flop [$block findInst [get_full_name [get_property $pin instance]]]
    set gate [clock_gate_of [[$flop findITerm CLK] getNet]]
    if {$gate eq ""} {
      error "[$flop getName] captures [$inst getName] without a clock gate"
    }
    dict set gates [$gate getName] $gate
  }
  for {set round 1} {$round <= $cts_read_delay_limit && [dict size $gates] > 0 \
      && [setup_slack $pins] < $cts_read_margin} {incr round} {
    set inserted [dict create]
    dict for {name gate} $gates {
      set box [$gate getBBox]
      set buffer [insert_buffer -buffer_cell $cts_read_delay_buffer -load_pins [list $name/CLK] \
        -buffer_name clkbuf_read -net_name clknet_read -location [list [um [$box xMin]] [um [$box yMin]]]]
      dict set inserted $name [get_name $buffer]
    }
    detailed_placement
    estimate_parasitics -placement
    dict for {name buffer} $inserted {
      if {[port_skew_exceeded $name $port_registers]} {
        take_back_delay [$block findInst $name] [$block findInst $buffer]
        dict unset gates $name
        puts "[$inst getName]: delay of $name taken back"
        detailed_placement
        estimate_parasitics -placement
      }
    }
    puts [format "%s: round %d delays %d capture gates, reads at %.3f ns" [$inst getName] $round \
      [dict size $gates] [setup_slack $pins]]
    dict set read_steps [$inst getName] "capture clock delayed"
  }
}

# Repair setup behind the delayed captures
if {$read_repaired} {
  repair_timing -setup
  report_stage_figures 4_3_read
}

# Check every SRAM read against the margin
# The step above follows a macro's outputs through buffers only, so it can't
# see the bank halves' captures behind the read select. Every read is timed
# here through the macro's output pins, and a read below the margin stops the
# stage, also one that the step has delayed, since the step may stop at its
# last round or at a port register short of the margin. CTS_READ_MARGIN
# raises the margin of this check alone, so that a test can see the stage
# stop.
proc check_reads {macros read_steps margin} {
  set untouched {}
  set delayed {}
  foreach inst $macros {
    set outputs [get_pins -quiet "[$inst getName]/A_DOUT*"]
    if {[llength $outputs] == 0} {
      error "[$inst getName] has no read data pins"
    }
    set paths [find_timing_paths -through $outputs -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} {
      error "[$inst getName] has no timed read"
    }
    set slack [get_property [lindex $paths 0] slack]
    set read [format "%s at %.3f ns" [$inst getName] $slack]
    if {[dict exists $read_steps [$inst getName]]} {
      puts [format "%s: reads at %.3f ns, %s" [$inst getName] $slack [dict get $read_steps [$inst getName]]]
      if {$slack < $margin} {
        lappend delayed $read
      }
    } else {
      puts [format "%s: reads at %.3f ns, no late capture" [$inst getName] $slack]
      if {$slack < $margin} {
        lappend untouched $read
      }
    }
  }
  set misses {}
  if {[llength $untouched] > 0} {
    lappend misses "SRAM reads below the margin of $margin ns with no late capture: [join $untouched {, }]"
  }
  if {[llength $delayed] > 0} {
    lappend misses "SRAM reads below the margin of $margin ns after the late capture step: [join $delayed {, }]"
  }
  if {[llength $misses] > 0} {
    error [join $misses "\n"]
  }
}

# Judge the reads after the late capture step
set read_check_margin $cts_read_margin
if {[info exists ::env(CTS_READ_MARGIN)]} {
  set read_check_margin $::env(CTS_READ_MARGIN)
  puts "reads judged against a margin of $read_check_margin ns"
}
check_reads $macros $read_steps $read_check_margin

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Size the always-running buffers by their load
# Ahead of the first gates the tree toggles in every cycle, and the builder
# leaves large buffers there on short nets, where a buffer's own power is
# most of the net's. Each such buffer takes the smallest buffer that keeps
# the slew at its loads under the tree's aim and moves its output's arrival
# by no more than cts_root_arrival_limit at either corner. This comes after
# the SRAM clocks and the repairs, which it would otherwise steer. The limit
# holds for each buffer alone, so the whole tree's shift is bounded after
# the sizing.
proc root_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend front [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc output_timing {inst} {
  set output [get_pins "[$inst getName]/X"]
  set slew 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return [list [get_property $output arrival_max_rise] [get_property $output arrival_min_rise] $slew]
}

# Read the rising clock's arrivals at every sink
# Returns {pin {corner {clock early late}}} for the clock pins of the
# registers, gates and macros, at each corner.
proc clock_sink_arrivals {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach {net pin_name} [clock_tree_pins] {
    set inst [$block findInst [regsub {/[^/]+$} $pin_name {}]]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins $pin_name]
    foreach corner $::env(CORNERS) {
      with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
      set edges [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
      if {[llength $edges] != 4} {
        error "$pin_name has no single rising clock arrival at the $corner corner: $text"
      }
      dict set arrivals [get_full_name $pin] $corner [lrange $edges 1 3]
    }
  }
  return $arrivals
}

set arrivals_before_sizing [clock_sink_arrivals]
set hold_before_sizing [dict create]
foreach corner $::env(CORNERS) {
  dict set hold_before_sizing $corner [worst_slack -min -scene $corner]
}

set root_sized 0
foreach inst [root_buffers] {
  set master [[$inst getMaster] getName]
  lassign [output_timing $inst] late early slew
  set chosen $master
  foreach cell [lreverse [lrange $cts_buffers 0 [expr {[lsearch $cts_buffers $master] - 1}]]] {
    replace_cell [$inst getName] $cell
    estimate_parasitics -placement
    lassign [output_timing $inst] new_late new_early new_slew
    if {$new_slew <= 0.9 * $cts_max_slew && abs($new_late - $late) <= $cts_root_arrival_limit \
        && abs($new_early - $early) <= $cts_root_arrival_limit} {
      set chosen $cell
    } else {
      break
    }
  }
  replace_cell [$inst getName] $chosen
  if {$chosen ne $master} {
    incr root_sized
    puts "[$inst getName]: $master to $chosen"
  }
}

# Plant a larger shift for the check below
# CTS_ROOT_SHIFT names a root buffer that is then taken one buffer further
# down than the sizing chose, so that a test can see the stage stop.
if {[info exists ::env(CTS_ROOT_SHIFT)]} {
  set planted [$block findInst $::env(CTS_ROOT_SHIFT)]
  if {$planted eq "NULL" || [lsearch -exact [root_buffers] $planted] < 0} {
    error "$::env(CTS_ROOT_SHIFT) is not a root buffer"
  }
  set size [lsearch -exact $cts_buffers [[$planted getMaster] getName]]
  if {$size < 1} {
    error "$::env(CTS_ROOT_SHIFT) has no smaller buffer to take"
  }
  replace_cell [$planted getName] [lindex $cts_buffers [expr {$size - 1}]]
  puts "[$planted getName]: sized to [lindex $cts_buffers [expr {$size - 1}]] for a planted shift"
}
estimate_parasitics -placement
puts "root buffers sized down: $root_sized"
report_stage_figures 4_4_root

# Bound the tree's arrival shifts over the sizing
# The limit above holds a buffer's own output while its neighbours stay as
# they are, and sizing them afterwards adds to the shift below it. A hold
# check takes the launch clock early and the capture clock late, so the
# sizing takes a path's hold slack down by the capture's late shift less the
# launch's early shift at that corner. A path that keeps the hold margin
# after the sizing also keeps the goal, and every other path may have lost
# no more than the margin above sign-off's hold goal of 0.05 ns. Ports count
# as unshifted, as the stage times them. The spread over all of a clock's
# sinks would be too coarse: the sizing moved the sweep's and the east bus
# stage's registers 0.055 ns apart at the slow corner, where no hold path
# came within the margin.
set hold_goal 0.05
set root_shift_bound [expr {$::env(HOLD_SLACK_MARGIN) - $hold_goal}]
set arrivals_after_sizing [clock_sink_arrivals]
if {[lsort [dict keys $arrivals_after_sizing]] ne [lsort [dict keys $arrivals_before_sizing]]} {
  error "the sizing changed the set of clock sinks"
}

# Find the shifts at the sinks
set shifts [dict create]
set sink_of [dict create]
set largest {0.0 "" ""}
dict for {pin corners} $arrivals_after_sizing {
  dict set sink_of [regsub {/[^/]+$} $pin {}] $pin
  dict for {corner figures} $corners {
    lassign $figures clock early late
    lassign [dict get $arrivals_before_sizing $pin $corner] clock_before early_before late_before
    if {$clock ne $clock_before} {
      error "$pin changed clocks during the sizing"
    }
    set early_shift [expr {$early - $early_before}]
    set late_shift [expr {$late - $late_before}]
    dict set shifts $pin $corner [list $early_shift $late_shift]
    foreach {kind shift} [list early $early_shift late $late_shift] {
      if {abs($shift) > abs([lindex $largest 0])} {
        set largest [list $shift $pin "$kind at the $corner corner"]
      }
    }
  }
}
if {[dict size $sink_of] != [dict size $arrivals_after_sizing]} {
  error "an instance has more than one clock sink"
}
puts [format "root sizing: largest arrival shift %+.3f ns at %s, %s" {*}$largest]

# Judge every hold path under the margin by its launch and capture shifts
set path_limit 100000
set shift_misses {}
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count $path_limit -endpoint_path_count $path_limit]
  if {[llength $paths] >= $path_limit} {
    error "over $path_limit hold paths under the margin at the $corner corner"
  }
  set worst {-1e9 "" ""}
  foreach path $paths {
    set ends {}
    foreach side {startpoint endpoint} {
      set point [get_property $path $side]
      if {[get_property $point is_port]} {
        lappend ends [get_full_name $point] {0.0 0.0}
        continue
      }
      set inst [get_full_name [get_property $point instance]]
      if {![dict exists $sink_of $inst]} {
        error "[get_full_name $point] has no clock sink of its own"
      }
      set sink [dict get $sink_of $inst]
      lappend ends $sink [dict get $shifts $sink $corner]
    }
    lassign $ends launch launch_shifts capture capture_shifts
    set shift [expr {[lindex $capture_shifts 1] - [lindex $launch_shifts 0]}]
    if {$shift > [lindex $worst 0]} {
      set worst [list $shift $launch $capture]
    }
    if {$shift > $root_shift_bound} {
      lappend shift_misses [format "%s to %s at the %s corner, %.3f ns" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $corner $shift]
    }
  }
  puts [format "root sizing, %s corner: hold %.3f ns before and %.3f ns after, %d paths under the margin of %s ns" \
    $corner [dict get $hold_before_sizing $corner] [worst_slack -min -scene $corner] [llength $paths] \
    $::env(HOLD_SLACK_MARGIN)]
  if {[llength $paths] == 0} {
    puts [format "root sizing, %s corner: no path to judge against %.3f ns" $corner $root_shift_bound]
  } else {
    puts [format "root sizing, %s corner: largest shift between launch and capture %+.3f ns, %s to %s, against %.3f ns" \
      $corner {*}$worst $root_shift_bound]
  }
}
if {[llength $shift_misses] > 0} {
  error [format "root sizing shifts %d hold paths beyond the bound of %.3f ns: %s" [llength $shift_misses] \
    $root_shift_bound [join [lrange $shift_misses 0 9] {; }]]
}

# Check the reads again after the hold repair and the sizing
# Hold repair pads paths and the sizing moves the capture clocks, so every
# read is judged again on the stage's final timing.
puts "reads after the root sizing:"
check_reads $macros $read_steps $read_check_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Hold the bus stages to their reach from the edges
set die [$block getDieArea]
foreach {level side} {u_bus_west west u_bus_east east} {
  set farthest 0.0
  foreach inst [instances_under $level] {
    set box [$inst getBBox]
    set gap [expr {$side eq "west" ? [um [expr {[$box xMax] - [$die xMin]}]] : [um [expr {[$die xMax] - [$box xMin]}]]}]
    set farthest [expr {max($farthest, $gap)}]
  }
  puts [format "%s reaches %.1f um from the %s edge" $level $farthest $side]
  if {$farthest > $bus_stage_reach} {
    error "$level is [format %.1f $farthest] um from the $side edge, over $bus_stage_reach um"
  }
}

# Rule the trunk with double spacing
# The rule keeps the default width, so the trunk keeps the resistance that
# sign-off reads from the DEF. Nets that drive registers stay unruled.
if {$cts_trunk_spacing_rule} {
  create_ndr -name clock_trunk -spacing *2
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend front [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set ruled 0
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {![is_clock_cell [$inst getMaster]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr ruled
    }
  }
  puts "clock trunk: $ruled nets under the rule clock_trunk"
}

save_stage 4_cts

# Report timing and the tree
estimate_parasitics -placement
report_stage_figures 4_cts
report_clock_trees $reports/4_cts_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/4_cts_hold.rpt
