# Scan chain stitching

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Trace a clock net back to its port
# Clock gates pass CLK to GCLK, buffers and inverters pass A. Anything else
# on a clock path is an error, because the chain's domain would be unknown.
proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net $key has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[string match *_buf_* $master] || [string match *_inv_* $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net $key is driven by $master ([$inst getName])"
    }
  }
  set clock_roots($key) $root
  return $root
}

# Sort the flops by clock
set domains [dict create clk {} ring_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from $root"
  }
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}

# Find the synchronizer first stages
# A first stage takes its D straight from a flop of the other clock or from
# a tie cell, and its Q drives only the D of the next flop in its own clock.
# The pair is kept together in the chain, so that the first stage feeds only
# its second stage and no chain ends on it.
set follower [dict create]
foreach inst [concat [dict get $domains clk] [dict get $domains ring_clk]] {
  set name [$inst getName]
  set d_driver [driver_of [[$inst findITerm D] getNet]]
  if {$d_driver eq ""} {
    continue
  }
  set source [$d_driver getInst]
  set foreign 0
  if {[is_scan_flop $source]} {
    set foreign [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of $name]}]
  } elseif {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    set foreign 1
  }
  if {!$foreign} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[is_scan_flop $next] && [[$load getMTerm] getName] eq "D"
        && [dict get $domain_of [$next getName]] eq [dict get $domain_of $name]} {
      dict set follower $name $next
    }
  }
}
puts "scan stitch: [dict size $follower] synchronizer first stages kept with their second stage"

# Find the clock gate nearest to a flop
# Flops clocked straight from a port share the empty name.
proc clock_gate_of {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$inst getName]
    }
    if {![string match *_buf_* $master] && ![string match *_inv_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Group the flops into units
# A unit is a lone flop or a first stage with its second stage, and it
# takes the place and the clock gate of its first flop.
proc make_units {flops} {
  upvar follower follower
  set seconds [dict create]
  dict for {first second} $follower {
    dict set seconds [$second getName] 1
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend members [dict get $follower [$inst getName]]
    }
    set location [$inst getLocation]
    set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
    lappend units [list [um [lindex $location 0]] [um [lindex $location 1]] $members $gate]
  }
  return $units
}

# Order units in a snake over bands of rows
# The sort is stable, so sorting along the band first and by band second
# gives one band after the other, running east and west in turn.
set band_height 30.0

proc snake_order {keyed} {
  global band_height
  set banded {}
  foreach entry $keyed {
    lassign $entry x y
    set band [expr {int(floor($y / $band_height))}]
    lappend banded [list $band [expr {$band % 2 ? -$x : $x}] [lindex $entry 2]]
  }
  set banded [lsort -integer -index 0 [lsort -real -index 1 $banded]]
  return [lmap entry $banded {lindex $entry 2}]
}

# Keep the flops of one clock gate together
# A hop between two clock gates sees the skew between two branches of the
# tree, and its direct Q to SCD path then often needs hold buffers. The
# gates are taken in a snake by the middle of their flops, and the flops of
# each gate in a snake of their own.
proc snake {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set centers {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    set count [llength $members]
    lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
  }
  set ordered {}
  foreach gate [snake_order $centers] {
    set keyed [lmap unit [dict get $groups $gate] {list [lindex $unit 0] [lindex $unit 1] $unit}]
    lappend ordered {*}[snake_order $keyed]
  }
  return $ordered
}

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Split the core flops into strips of equal count
# Units are taken from west to east, and a strip closes once it holds its
# share of the flops still left.
set core_units [lsort -real -index 0 [make_units [dict get $domains clk]]]
set remaining [unit_flops $core_units]
set chains {}
set strip {}
set strip_flops 0
set chains_left $scan_chains_core
foreach unit $core_units {
  lappend strip $unit
  incr strip_flops [llength [lindex $unit 2]]
  if {$chains_left > 1 && $strip_flops >= double($remaining) / $chains_left} {
    lappend chains [snake $strip]
    set remaining [expr {$remaining - $strip_flops}]
    incr chains_left -1
    set strip {}
    set strip_flops 0
  }
}
lappend chains [snake $strip]
lappend chains [snake [make_units [dict get $domains ring_clk]]]

# Stitch each chain
# scan_in feeds the first SCD, each Q feeds the next SCD, and the last Q
# takes over the scan_out port from its tie cell.
set chain_file [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
set index 0
foreach chain $chains {
  set clock [expr {$index < $scan_chains_core ? "clk" : "ring_clk"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set previous [$scan_in getNet]
  set names {}
  foreach unit $chain {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set previous [$q getNet]
      lappend names [$flop getName]
    }
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }

  puts $chain_file "chain $index $clock [llength $names]"
  foreach name $names {
    puts $chain_file "  $name"
  }
  puts "scan stitch: chain $index on $clock holds [llength $names] flops"
  incr index
}
close $chain_file

# Check the balance of the core chains
set lengths {}
foreach chain [lrange $chains 0 [expr {$scan_chains_core - 1}]] {
  lappend lengths [unit_flops $chain]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
  error "core chains run from $shortest to $longest flops"
}
