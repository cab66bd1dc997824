# Netlist edits of the ring handshake change

# Find one instance by a pattern of its name
proc instance_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# List the input pins on a net as {instance pin} pairs
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return [lsort $loads]
}

# Find the one logic cell that reads both nets
proc gate_reading {net_a net_b} {
  set readers_a {}
  foreach iterm [$net_a getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers_a [[$iterm getInst] getName]
    }
  }
  set found {}
  foreach iterm [$net_b getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] in $readers_a && ![is_storage [$inst getMaster]]} {
      lappend found $inst
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "expected one gate reading [$net_a getName] and [$net_b getName], found [llength $found]"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output pin"
}

proc cell_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

# Remember where a removed cell stood, for the new cells
proc free_spot {inst} {
  set box [$inst getBBox]
  lappend ::freed_spots [list [$box xMin] [$box yMin] [expr {[$box xMax] - [$box xMin]}] [$inst getOrient]]
}

proc remove_cell {inst} {
  lappend ::change_removed "[$inst getName] [[$inst getMaster] getName]"
  free_spot $inst
  odb::dbInst_destroy $inst
}

# Remove the logic that no longer drives anything
# The sweep starts from the given nets and follows drivers back while every
# output of a cell is left without a load.
proc sweep_dead_logic {nets} {
  set block [ord::get_db_block]
  set front {}
  foreach net $nets {
    lappend front [$net getName]
  }
  while {[llength $front] > 0} {
    set net [$block findNet [lindex $front end]]
    set front [lrange $front 0 end-1]
    if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ([[$driver getMaster] isBlock] || [is_storage [$driver getMaster]])} {
      continue
    }
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [[$iterm getNet] getName]
        }
      }
      remove_cell $driver
    }
    odb::dbNet_destroy $net
  }
}

# Make a new logic cell with its connections
proc new_cell {master_name name connections {near {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::change_added "$name $master_name"
  lappend ::change_cells [list $inst $near]
  return $inst
}

# Replace a compare gate by one of another function on the same output
proc replace_gate {old master_name name connections} {
  set output [output_net $old]
  set near [cell_place $old]
  remove_cell $old
  set inst [new_cell $master_name $name [dict merge $connections [list Y $output]] $near]
  return $inst
}

# Change the ring crossing to levels
# The request becomes the ring node's wait flag and the request toggle goes.
# The ring node's compare of the acknowledge with the toggle becomes a
# rising-edge detect on the acknowledge, the core's compare of the request
# with its acknowledge becomes request and not acknowledge, and the core's
# acknowledge rises with the answer and falls with the request.
proc change_ring_handshake {} {
  set block [ord::get_db_block]
  set ::freed_spots {}
  set ::change_added {}
  set ::change_removed {}
  set ::change_renamed {}
  set ::change_cells {}

  # find the crossing registers
  set toggle [instance_matching {u_ring_node.xreq_toggle$*}]
  set wait [instance_matching {u_ring_node.xfer_wait$*}]
  set ack_sync [instance_matching {u_ring_node.ack_sync$*}]
  set core_up [instance_matching {u_ring_node.u_core_up_sync.q$*}]
  set ack [instance_matching {u_registers.xack_toggle$*}]
  set request_sync [instance_matching {u_registers.request_sync$*}]
  set request_meta [instance_matching {u_registers.u_request_sync.meta$*}]
  set answer_gate [instance_matching {u_registers.u_answer_gate.u_cell}]
  set toggle_net [pin_net $toggle Q]
  set wait_net [pin_net $wait Q]
  set ack_sync_net [pin_net $ack_sync Q]
  set ack_net [pin_net $ack Q]
  set request_sync_net [pin_net $request_sync Q]
  set answer_net [pin_net $answer_gate GATE]

  # rename the acknowledge to the new RTL's name
  set new_name [regsub {xack_toggle} [$ack getName] {xack}]
  lappend ::change_renamed "[$ack getName] $new_name"
  $ack rename $new_name
  $ack_net rename u_registers.xack

  # add the last acknowledge flop where the toggle stands
  # It takes the toggle's clock leaf, reset, scan enable and place in chain 7.
  set last_net [odb::dbNet_create $block u_ring_node.ack_last]
  set last [new_cell [[$toggle getMaster] getName] {u_ring_node.ack_last$_DFF_PP0_} [list \
    D $ack_sync_net SCD [pin_net $toggle SCD] SCE [pin_net $toggle SCE] \
    RESET_B [pin_net $toggle RESET_B] CLK [pin_net $toggle CLK] Q $last_net] [cell_place $toggle]]

  # turn the ring node's compare into an edge detect
  set compare [gate_reading $ack_sync_net $toggle_net]
  switch [[$compare getMaster] getName] {
    sg13g2_xor2_1 {
      replace_gate $compare sg13g2_nand2b_1 eco_ack_rise_n [list A_N $last_net B $ack_sync_net]
    }
    sg13g2_xnor2_1 {
      replace_gate $compare sg13g2_nor2b_1 eco_ack_rise [list A $last_net B_N $ack_sync_net]
    }
    default {
      error "unexpected acknowledge compare [[$compare getMaster] getName]"
    }
  }

  # move the toggle's loads to the wait flag and the new flop
  foreach iterm [$toggle_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $request_meta && $pin eq "D"} {
      $iterm disconnect
      $iterm connect $wait_net
    } elseif {$pin eq "SCD"} {
      $iterm disconnect
      $iterm connect $last_net
    }
  }

  # remove the toggle and its update logic
  set toggle_d [pin_net $toggle D]
  foreach load [net_loads $toggle_net] {
    if {[lindex $load 0] ne [$toggle getName]} {
      set cell [$block findInst [lindex $load 0]]
      if {[lsearch -exact [fanin_logic [list $toggle] 4] $cell] < 0} {
        error "the request toggle still drives [lindex $load 0]/[lindex $load 1]"
      }
    }
  }
  remove_cell $toggle
  sweep_dead_logic [list $toggle_d]
  set toggle_net [$block findNet u_ring_node.xreq_toggle]
  if {$toggle_net ne "NULL" && [llength [net_loads $toggle_net]] == 0} {
    odb::dbNet_destroy $toggle_net
  }

  # turn the core's compare into request and not acknowledge
  set compare [gate_reading $request_sync_net $ack_net]
  switch [[$compare getMaster] getName] {
    sg13g2_xor2_1 {
      replace_gate $compare sg13g2_nor2b_1 eco_request_new [list A $ack_net B_N $request_sync_net]
    }
    sg13g2_xnor2_1 {
      replace_gate $compare sg13g2_nand2b_1 eco_request_new_n [list A_N $ack_net B $request_sync_net]
    }
    default {
      error "unexpected request compare [[$compare getMaster] getName]"
    }
  }

  # give the acknowledge its new update
  # The acknowledge is 1 next while the request stands and either the answer
  # comes or the acknowledge is already 1.
  set ack_d [pin_net $ack D]
  set near {}
  foreach iterm [$ack_d getITerms] {
    if {[$iterm isOutputSignal]} {
      set near [cell_place [$iterm getInst]]
    }
  }
  [$ack findITerm D] disconnect
  sweep_dead_logic [list $ack_d]
  set hold_net [odb::dbNet_create $block eco_ack_hold_n]
  set next_net [odb::dbNet_create $block eco_ack_next_d]
  new_cell sg13g2_o21ai_1 eco_ack_hold [list A1 $ack_net A2 $answer_net B1 $request_sync_net Y $hold_net] $near
  new_cell sg13g2_inv_1 eco_ack_next [list A $hold_net Y $next_net] $near
  [$ack findITerm D] connect $next_net
}

# Give a port a stronger input buffer
# The buffer at the port is replaced by one of the given master in the
# nearest gap, since its neighbours at the core edge leave no room to grow.
proc strengthen_port_buffer {port master_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [net_loads $net]
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "A"} {
    error "$port does not drive one buffer"
  }
  set old [$block findInst [lindex $loads 0 0]]
  set output [output_net $old]
  set near [cell_place $old]
  set name [$old getName]
  remove_cell $old
  new_cell $master_name $name [list A $net X $output] $near
}
