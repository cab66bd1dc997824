# Placement of new cells in the gaps of a routed layout

# Collect the free row space
# Every run of abutting fill cells in a row is a gap, and so is every spot
# that a removed cell left. A gap is {x_min x_max y orient fill_names}.
proc collect_gaps {fill_pattern} {
  set block [ord::get_db_block]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![string match $fill_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row "[$box yMin] [$inst getOrient]" [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set gaps {}
  dict for {row cells} $by_row {
    lassign $row y orient
    set start ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max name
      if {$start ne "" && $x_min == $end} {
        set end $x_max
        lappend names $name
        continue
      }
      if {$start ne ""} {
        lappend gaps [list $start $end $y $orient $names]
      }
      set start $x_min
      set end $x_max
      set names [list $name]
    }
    if {$start ne ""} {
      lappend gaps [list $start $end $y $orient $names]
    }
  }
  foreach spot $::freed_spots {
    lassign $spot x y width orient
    lappend gaps [list $x [expr {$x + $width}] $y $orient {}]
  }
  set ::gaps $gaps
  puts "free row space: [llength $gaps] gaps"
}

# Place a cell in the nearest gap that holds it
# The cell is put as close to the point as the gap allows, on the site grid,
# and the fill cells under it are removed. What is left of the gap on each
# side stays free for the next cell.
proc place_in_gap {inst x y} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  set index 0
  foreach gap $::gaps {
    lassign $gap x_min x_max row_y orient names
    if {$x_max - $x_min >= $width} {
      set left [expr {min(max($x - $width / 2, $x_min), $x_max - $width)}]
      set left [expr {$x_min + (($left - $x_min) / $pitch) * $pitch}]
      set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $left]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no gap holds [$inst getName]"
  }
  lassign $best index left
  lassign [lindex $::gaps $index] x_min x_max row_y orient names
  set right [expr {$left + $width}]

  # remove the fill under the cell and split the gap
  set kept_left {}
  set kept_right {}
  set left_end $x_min
  set right_start $x_max
  foreach name $names {
    set fill [$block findInst $name]
    set box [$fill getBBox]
    if {[$box xMax] <= $left} {
      lappend kept_left $name
      set left_end [$box xMax]
    } elseif {[$box xMin] >= $right} {
      if {[llength $kept_right] == 0} {
        set right_start [$box xMin]
      }
      lappend kept_right $name
    } else {
      lappend ::change_fill_removed $name
      odb::dbInst_destroy $fill
    }
  }
  if {[llength $names] == 0} {
    set left_end $left
    set right_start $right
  }
  set ::gaps [lreplace $::gaps $index $index]
  if {$left_end - $x_min > 0} {
    lappend ::gaps [list $x_min $left_end $row_y $orient $kept_left]
  }
  if {$x_max - $right_start > 0} {
    lappend ::gaps [list $right_start $x_max $row_y $orient $kept_right]
  }

  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

# Place each new cell of the change beside its logic
# A cell that takes the place of a removed one starts from where that one
# stood. Any other starts from the middle of the cells on its nets, leaving
# out the clock, reset and scan enable nets, whose loads are far apart.
proc place_change_cells {} {
  foreach entry $::change_cells {
    lassign $entry inst near
    if {[llength $near] == 2} {
      lassign $near x y
    } else {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::change_net_reach} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [cell_place $neighbour] cell_x cell_y
          set x [expr {$x + $cell_x}]
          set y [expr {$y + $cell_y}]
          incr count
        }
      }
      if {$count == 0} {
        error "[$inst getName] connects to no placed cell"
      }
      set x [expr {round($x / $count)}]
      set y [expr {round($y / $count)}]
    }
    place_in_gap $inst $x $y
    set box [$inst getBBox]
    puts [format "placed %s at (%.2f, %.2f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
  }
}

# Add a spare cell cluster at a point
# The inputs are tied low and the flops' resets high, with at most
# spare_tie_fanout pins on a tie cell. The outputs are left open, and the
# cells are kept out of every repair.
proc add_spare_cluster {name x y} {
  set block [ord::get_db_block]
  set low_pins {}
  set high_pins {}
  set members {}
  foreach {master count} $::spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set short [regsub {^sg13g2_} $master {}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${short}_$index]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
    }
  }

  # tie the inputs
  set tie_index 0
  foreach {kind pins master pin} [list low $low_pins sg13g2_tielo L_LO high $high_pins sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie_$tie_index]
      set net [odb::dbNet_create $block ${name}_tie_${tie_index}_out]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
      incr tie_index
    }
  }

  # place the cluster and keep it out of repair
  foreach inst $members {
    place_in_gap $inst $x $y
    $inst setDoNotTouch 1
    lappend ::spare_cells_added "[$inst getName] [[$inst getMaster] getName]"
  }
  puts [format "spare cluster %s: %d cells at (%.1f, %.1f)" $name [llength $members] [um $x] [um $y]]
}

# Spread the spare clusters over the units
# Each unit gets clusters in proportion to its flops, at the mean place of
# equal shares of its flops taken along x. The reset synchronizers are too
# small to count as units.
proc add_spare_cells {} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] && [regexp {^(u_[a-z_]+[a-z])[0-9]*\.} [$inst getName] -> unit]} {
      set box [$inst getBBox]
      dict lappend flops $unit [list [$box xMin] [$box yMin]]
    }
  }
  set ::spare_cells_added {}
  set clusters 0
  foreach unit [lsort [dict keys $flops]] {
    set places [lsort -integer -index 0 [dict get $flops $unit]]
    if {[llength $places] < $::spare_unit_flops_min} {
      continue
    }
    set shares [expr {max(1, round(double([llength $places]) / $::spare_flops_per_cluster))}]
    set size [expr {int(ceil(double([llength $places]) / $shares))}]
    for {set share 0} {$share < $shares} {incr share} {
      set part [lrange $places [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
      set x 0.0
      set y 0.0
      foreach place $part {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
      }
      add_spare_cluster spare_${unit}_$share [expr {round($x / [llength $part])}] [expr {round($y / [llength $part])}]
      incr clusters
    }
  }
  puts "spare cells: $clusters clusters, [llength $::spare_cells_added] cells"
}
