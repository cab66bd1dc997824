# Tie cell sharing

# Regroup the loads of the tie cells
# Loads are taken in order along the rows, and each group takes the nearest
# free loads within tie_share_reach of its first load, up to the fanout
# limit. A tie that drives a port keeps its own net, since the port's load
# is outside the block.
proc share_ties {} {
  global tie_share_reach fanout_limit
  set block [ord::get_db_block]

  # Collect the loads of every tie cell
  set loads [dict create]
  set ties [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      dict lappend ties $master $inst
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set center [[$iterm getInst] getLocation]
          dict lappend loads $master [list $iterm {*}$center]
        }
      }
    }
  }

  # Group nearby loads
  set reach [dbu $tie_share_reach]
  set kept 0
  set removed 0
  dict for {master members} $loads {
    set bins [dict create]
    foreach member $members {
      lassign $member iterm x y
      dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $member
    }
    set free [dict create]
    foreach member $members {
      dict set free [lindex $member 0] 1
    }
    set order [lsort -integer -index 2 [lsort -integer -index 1 $members]]
    set groups {}
    foreach member $order {
      lassign $member seed x y
      if {![dict exists $free $seed]} {
        continue
      }
      set column [expr {$x / $reach}]
      set row [expr {$y / $reach}]
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {![dict exists $bins $key]} {
            continue
          }
          foreach other [dict get $bins $key] {
            lassign $other iterm ox oy
            if {![dict exists $free $iterm]} {
              continue
            }
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance <= $reach} {
              lappend near [list $distance $iterm $ox $oy]
            }
          }
        }
      }
      set group [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout_limit - 1}]]
      foreach entry $group {
        dict unset free [lindex $entry 1]
      }
      lappend groups $group
    }

    # Wire each group to one tie cell at its middle
    # The old ties and their nets go first, so that the names are free.
    set library_master [[ord::get_db] findMaster $master]
    foreach mterm [$library_master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set port [$mterm getName]
      }
    }
    foreach inst [dict get $ties $master] {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set net [$output getNet]
          foreach iterm [$net getITerms] {
            $iterm disconnect
          }
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
      }
      set count [llength $group]
      set name "tie_shared_${master}_$index"
      set tie [odb::dbInst_create $block $library_master $name]
      $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $port] connect $net
      foreach entry $group {
        [lindex $entry 1] connect $net
      }
      incr index
      incr kept
    }
    puts [format "%s: %d loads on %d shared tie cells" $master [llength $members] [llength $groups]]
  }
  puts "tie cells: $removed replaced by $kept"
}
