# Netlist edits of the metal fix

# Find the cell that drives a net
proc net_driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "expected one driver of [$net getName], found [llength $found]"
  }
  return [lindex $found 0]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# Find the one cell of a master that reads every given net
# The script filter, if given, is called with the cell and must return 1 for
# a cell to count.
proc cell_reading {master_name nets {filter {}}} {
  set first [[ord::get_db_block] findNet [lindex $nets 0]]
  if {$first eq "NULL"} {
    error "no net [lindex $nets 0]"
  }
  set found {}
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $master_name || $inst in $found} {
      continue
    }
    set reads [input_nets $inst]
    set all 1
    foreach name $nets {
      if {$name ni $reads} {
        set all 0
      }
    }
    if {$all && ($filter eq "" || [{*}$filter $inst])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name reading [join $nets {, }], found [llength $found]"
  }
  return [lindex $found 0]
}

proc named_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Move one pin to another net
# The spares are kept out of repair with dont_touch, which also bars a change
# of their connections, so the mark is lifted for the move and set again.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::metal_fix_moves "[$inst getName]/$pin $old_name [$net getName]"
}

# Take the next free spare of a master from a cluster
# A spare is free while its output is open. Its inputs leave the tie net for
# the given nets and its output gets a new net of the given name.
proc use_spare {cluster master_name inputs output_name} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend members [list [$inst getName] $inst]
    }
  }
  set spare ""
  foreach member [lsort -index 0 $members] {
    set inst [lindex $member 1]
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} {
    error "no free $master_name left in $cluster"
  }
  dict for {pin net} $inputs {
    set tie [[$spare findITerm $pin] getNet]
    if {$tie eq "NULL" || ![string match ${cluster}_tie_* [$tie getName]]} {
      error "[$spare getName]/$pin is not on a tie net of $cluster"
    }
    move_pin $spare $pin $net
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $spare [[$iterm getMTerm] getName] $output
    }
  }
  lappend ::metal_fix_spares "[$spare getName] $master_name"
  return $output
}

# Rework the acknowledge and the read decision of the ring node
# The acknowledge synchronizer's last flop takes the inverse of the active
# request, and the last acknowledge flop the request held over two edges.
# The completion reads the first synchronizer stage and that flop in place
# of the acknowledge's rising edge. The read decision also waits for the
# ring's valid input.
proc fix_ring_node {cluster} {
  set ::metal_fix_moves {}
  set ::metal_fix_spares {}

  # find the active request
  set active_gate [cell_reading sg13g2_nand2_1 {u_ring_node.u_core_up_sync.q u_ring_node.xfer_wait}]
  set active_n [output_net $active_gate]
  puts "active request: [$active_n getName] from [$active_gate getName]"

  # feed the synchronizer's last flop from the request
  set ack_sync [named_instance {u_ring_node.ack_sync$_DFF_PP0_}]
  set ack_sync_net [named_net u_ring_node.ack_sync]
  if {[[pin_net $ack_sync D] getName] ne "u_ring_node.u_ack_sync.q"} {
    error "[$ack_sync getName]/D is not on u_ring_node.u_ack_sync.q"
  }
  move_pin $ack_sync D $active_n

  # feed the last acknowledge flop from the request held over two edges
  set ack_last [named_instance {u_ring_node.ack_last$_DFF_PP0_}]
  if {[pin_net $ack_last D] ne $ack_sync_net} {
    error "[$ack_last getName]/D is not on u_ring_node.ack_sync"
  }
  set held [use_spare $cluster sg13g2_nor2_1 [list A $ack_sync_net B $active_n] eco_request_held]
  move_pin $ack_last D $held

  # complete on the first stage and the held request
  set rise [cell_reading sg13g2_nand2b_1 {u_ring_node.ack_sync u_ring_node.ack_last}]
  set rise_n [output_net $rise]
  set complete [cell_reading sg13g2_nor2_1 [list [$active_n getName] [$rise_n getName]]]
  set stood_n [use_spare $cluster sg13g2_nand2_1 [list A [named_net u_ring_node.u_ack_sync.q] \
    B [named_net u_ring_node.ack_last]] eco_ack_stood_n]
  foreach iterm [$complete getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $rise_n} {
      move_pin $complete [[$iterm getMTerm] getName] $stood_n
    }
  }

  # find the read decision and the ring's valid input
  set decide [cell_reading sg13g2_nor3_1 {u_ring_node.in_write} is_read_decision]
  set low_count_n [pin_net $decide C]
  set port_net [[[ord::get_db_block] findBTerm ring_in_valid] getNet]
  set loads [net_loads $port_net]
  if {[llength $loads] != 1} {
    error "ring_in_valid drives [llength $loads] pins, not one buffer"
  }
  set port_buffer [named_instance [lindex $loads 0 0]]
  if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "ring_in_valid drives [[$port_buffer getMaster] getName], not a buffer"
  }
  set valid_inverter [cell_reading sg13g2_inv_1 [list [[output_net $port_buffer] getName]]]
  set valid_n [output_net $valid_inverter]
  puts "read decision: [$decide getName], count [$low_count_n getName], valid [$valid_n getName]"

  # hold the read decision for a valid input
  set count_valid [use_spare $cluster sg13g2_nor2_1 [list A $low_count_n B $valid_n] eco_count_valid]
  set count_valid_n [use_spare $cluster sg13g2_inv_1 [list A $count_valid] eco_count_valid_n]
  move_pin $decide C $count_valid_n
}

# Tell the read decision by its inputs
# Its A input is the write flag, and its B input comes from a NAND3 that
# reads the take flag.
proc is_read_decision {inst} {
  if {[[pin_net $inst A] getName] ne "u_ring_node.in_write"} {
    return 0
  }
  set driver [net_driver [pin_net $inst B]]
  return [expr {[[$driver getMaster] getName] eq "sg13g2_nand3_1" && "u_ring_node.in_take" in [input_nets $driver]}]
}
