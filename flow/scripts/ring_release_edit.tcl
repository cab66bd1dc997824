# Netlist edits of the ring release fix

# Find the one flop of a register bit
# Names of bits keep their brackets escaped in the database.
proc register_flop {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one flop of $register, found [llength $found]"
  }
  return [lindex $found 0]
}

# Find a net of the same signal with room for more loads
# The search climbs from the net through buffers and inverters to the root of
# its tree, and takes the net of that tree with the same polarity, nearest
# the point, that can take the given count of loads more within the fanout
# limit. A clock's net must drive no buffer or inverter, so that the clock
# keeps its leaf level. The repair and the clock tree left many of these nets at the limit.
proc tree_stage {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return 0
  }
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_with_room {net added point {leaf_only 0}} {
  global fanout_limit
  set root $net
  set polarity 0
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "" || [tree_stage $driver] eq ""} {
      break
    }
    set polarity [expr {$polarity ^ [tree_stage $driver]}]
    set root [pin_net $driver A]
  }
  set front [list [list $root 0]]
  set best ""
  set best_distance 0
  lassign $point x y
  while {[llength $front] > 0} {
    lassign [lindex $front end] candidate parity
    set front [lrange $front 0 end-1]
    set leaf 1
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_stage $inst] ne ""} {
        set leaf 0
        lappend front [list [output_net $inst] [expr {$parity ^ [tree_stage $inst]}]]
      }
    }
    set loads [llength [net_loads $candidate]]
    if {($leaf_only && !$leaf) || $parity != $polarity || $loads + $added > $fanout_limit || [llength [$candidate getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $candidate]
    if {$driver ne ""} {
      lassign [cell_place $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [$root getName] takes $added more loads"
  }
  puts [format "%s: %s takes %d more loads, %.1f um from the point" [$net getName] [$best getName] $added \
    [um $best_distance]]
  return $best
}

# Frame the ring node's input after the release
# Two flops join the ring node beside its input register: the line flop,
# which samples the input at every edge with its reset tied off, and the
# framed flop, which the ring reset clears. Both take the input register's
# clock leaf and scan enable, and follow it in chain 7. Until the framed flop
# is set, the take flop is held clear and every byte that enters stage 2 is
# marked as cut.
proc frame_ring_input {} {
  set block [ord::get_db_block]
  set ::freed_spots {}
  set ::change_added {}
  set ::change_removed {}
  set ::change_renamed {}
  set ::change_cells {}

  # find the input registers
  set valid [register_flop u_ring_node.in_valid]
  set take [register_flop u_ring_node.in_take]
  set cut [register_flop {u_ring_node.cut[2]}]
  set near [cell_place $valid]
  set line_net [net_with_room [pin_net $valid D] 2 $near]
  set clock_net [net_with_room [pin_net $valid CLK] 2 $near 1]
  set reset_net [net_with_room [pin_net $valid RESET_B] 1 $near]
  set enable_net [pin_net $valid SCE]
  set valid_net [pin_net $valid Q]
  set flop_master [[$valid getMaster] getName]

  # find the chain position after the input register
  set next_scan {}
  foreach iterm [$valid_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend next_scan $iterm
    }
  }
  if {[llength $next_scan] != 1} {
    error "expected one scan input on [$valid_net getName], found [llength $next_scan]"
  }
  set next_scan [lindex $next_scan 0]
  set ::ring_release_chain [list [string map {\\ {}} [$valid getName]] [string map {\\ {}} [[$next_scan getInst] getName]]]

  # add the line and framed flops
  set high_net [odb::dbNet_create $block ring_release_high]
  new_cell sg13g2_tiehi ring_release_tie [list L_HI $high_net] $near
  set busy_net [odb::dbNet_create $block u_ring_node.line_busy]
  set framed_net [odb::dbNet_create $block u_ring_node.in_framed]
  set framed_next [odb::dbNet_create $block ring_release_framed_next]
  new_cell $flop_master {u_ring_node.line_busy$_DFF_P_} [list D $line_net SCD $valid_net \
    SCE [net_with_room $enable_net 1 $near] RESET_B $high_net CLK $clock_net Q $busy_net] $near
  new_cell $flop_master {u_ring_node.in_framed$_DFF_PP0_} [list D $framed_next SCD $busy_net \
    SCE [net_with_room $enable_net 1 $near] RESET_B $reset_net CLK $clock_net Q $framed_net] $near
  $next_scan disconnect
  $next_scan connect $framed_net

  # set the framed flop once the input is idle
  set busy_both [odb::dbNet_create $block ring_release_busy_both_n]
  new_cell sg13g2_nand2_1 ring_release_busy_both [list A $line_net B $busy_net Y $busy_both]
  new_cell sg13g2_or2_1 ring_release_framed [list A $framed_net B $busy_both X $framed_next]

  # hold the take flop clear until framed
  set take_pin [$take findITerm D]
  set take_old [$take_pin getNet]
  set take_next [odb::dbNet_create $block ring_release_take_next]
  $take_pin disconnect
  new_cell sg13g2_and2_1 ring_release_take [list A $take_old B $framed_net X $take_next]
  $take_pin connect $take_next

  # mark every byte as cut until framed
  set cut_pin [$cut findITerm D]
  set cut_old [$cut_pin getNet]
  set tail_net [odb::dbNet_create $block ring_release_tail_byte]
  set cut_next [odb::dbNet_create $block ring_release_cut_next]
  $cut_pin disconnect
  new_cell sg13g2_nor2b_1 ring_release_tail [list A $framed_net B_N $valid_net Y $tail_net]
  new_cell sg13g2_or2_1 ring_release_cut [list A $cut_old B $tail_net X $cut_next]
  $cut_pin connect $cut_next
}

# Write the chain record with the two flops after the input register
proc write_chain_record {from to} {
  lassign $::ring_release_chain valid next
  set input [open $from]
  set output [open $to w]
  set inserted 0
  set chain ""
  set previous ""
  while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      set chain $index
      set lines($index) {}
      set header($index) [list $clock $length]
      lappend order $index
      continue
    }
    set name [string map {\\ {}} [string trim $line]]
    if {$previous eq $valid && $name ne $next} {
      close $input
      close $output
      error "$valid is followed by $name in the chain record $from, and by $next in the layout"
    }
    set previous $name
    lappend lines($chain) $line
    if {$name eq $valid} {
      lappend lines($chain) {  u_ring_node.line_busy$_DFF_P_} {  u_ring_node.in_framed$_DFF_PP0_}
      incr inserted
    }
  }
  close $input
  if {$inserted != 1} {
    close $output
    error "$valid is $inserted times in the chain record $from"
  }
  foreach index $order {
    lassign $header($index) clock length
    puts $output "chain $index $clock [llength $lines($index)]"
    foreach line $lines($index) {
      puts $output $line
    }
  }
  close $output
}
