# Floorplan of the split-bank derivative
#
# Each image bank is two 256 x 64 macros facing each other across a channel
# of their own, so that the bank's slice reaches the pins of both halves.

source $::env(SCRIPTS_DIR)/common.tcl

# Read the netlist
read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline
# As in the block: the core holds cells and macros at the target utilization
# and the die is aspect_target times as wide as it is tall, which gives a
# quadratic in the die height H.
set core_target [expr {($cell_area + $macro_area) / $util_target}]
set quad_b [expr {-(2.0 * $core_margin_x + 2.0 * $aspect_target * $core_margin_y)}]
set quad_c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect_target * $quad_c)) / (2.0 * $aspect_target)}]
set die_height_util $die_height

# Check both columns against the die height
# A bank pair is two halves and a channel of the clear width with a halo on
# each side. Pairs that stand back to back keep two halos apart. West, from
# the south: edge margin, bank 3, the corridor with its halos, bank 2, two
# halos, bank 1, edge margin. East: edge margin, bank 0, the corridor, the
# catalog, the matcher's channel, the line buffer pair with its gap, edge
# margin. Each column gets a row for every macro's snap.
set half_master [[find_instance RM_IHPSG13_1P_256x64* u_bank0.u_macro_low] getMaster]
set half_width [um [$half_master getWidth]]
set half_height [um [$half_master getHeight]]
set channel_min [expr {$channel_min_clear + 2.0 * $macro_halo}]
set pair_min [expr {2.0 * $half_height + $channel_min}]
set corridor_full [expr {$corridor_height + 2.0 * $macro_halo}]
set line_master [[find_instance RM_IHPSG13_1P_64x64* u_line0] getMaster]
set line_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set catalog_master [[find_instance RM_IHPSG13_1P_256x64* u_catalog] getMaster]
set catalog_height [um [$catalog_master getHeight]]
set west_height [expr {3.0 * $pair_min + 2.0 * $macro_halo + $corridor_full + 2.0 * $macro_edge_margin + 6.0 * $row_height}]
set east_height [expr {$pair_min + $corridor_full + $catalog_height + $channel_min \
  + 2.0 * $line_height + $line_gap_min + 2.0 * $macro_edge_margin + 5.0 * $row_height}]
set column_height [expr {max($west_height, $east_height)}]
set outline_short [expr {$die_height < $column_height}]
if {$outline_short} {
  puts "WARNING: the outline at [format %.0f [expr {100 * $util_target}]]% is [format %.1f $die_height] um tall and the columns need [format %.1f $column_height] um, so the die is raised to them"
  set die_height $column_height
}

# Snap the core to sites and rows
set rows [expr {int(ceil(($die_height - 2.0 * $core_margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set sites [expr {int(round(($aspect_target * $die_height - 2.0 * $core_margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
if {$die_width < 2.0 * $half_width + 2.0 * $macro_edge_margin + 2.0 * $macro_halo} {
  error "the die is [format %.1f $die_width] um wide, too narrow for two macro columns"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make the routing tracks, as in the block
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Snap macro origins to sites and rows
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

proc snap_x {x direction} {
  upvar core_x core_x site_width site_width
  set steps [expr {($x - $core_x) / $site_width}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$core_x + $steps * $site_width}]
}

proc snap_y {y direction} {
  upvar core_y core_y row_height row_height
  set steps [expr {($y - $core_y) / $row_height}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$core_y + $steps * $row_height}]
}

# Place a bank pair
# The low half faces north (MX) at the bottom of the pair and the high half
# faces south (R0) at the top, across the channel between them.
set placements {}
set channels {}
proc place_pair {bank x low_y high_y} {
  upvar placements placements channels channels half_height half_height
  lappend placements [find_instance RM_IHPSG13_1P_256x64* $bank.u_macro_low] $x $low_y MX
  lappend placements [find_instance RM_IHPSG13_1P_256x64* $bank.u_macro_high] $x $high_y R0
  lappend channels $bank [expr {$high_y - $low_y - $half_height}]
}

# Place the west column
# Bank 3 stands at the south edge with the corridor above it, and banks 2 and
# 1 follow on channels of the clear width. Wider channels drew unrelated logic
# into their far ends, so the spare height stays at the north edge.
set column_x [snap_x $macro_edge_margin up]
set bank3_y [snap_y $macro_edge_margin up]
place_pair u_bank3 $column_x $bank3_y [snap_y [expr {$bank3_y + $half_height + $channel_min}] up]
set corridor_south [expr {[lindex $placements end-1] + $half_height}]
set bank2_y [snap_y [expr {$corridor_south + $corridor_full}] up]
set top_y [snap_y [expr {$die_height - $macro_edge_margin - $half_height}] down]
place_pair u_bank2 $column_x $bank2_y [snap_y [expr {$bank2_y + $half_height + $channel_min}] up]
set bank1_y [snap_y [expr {[lindex $placements end-1] + $half_height + 2.0 * $macro_halo}] up]
place_pair u_bank1 $column_x $bank1_y [snap_y [expr {$bank1_y + $half_height + $channel_min}] up]
set west_top [expr {[lindex $placements end-1] + $half_height + $macro_halo}]

# Find the corridor band between the halos
set corridor_low [expr {$corridor_south + $macro_halo}]
set corridor_high [expr {$bank2_y - $macro_halo}]

# Place the east column
# Bank 0 stands at the south edge beside bank 3, below the corridor. North of
# the corridor the catalog faces north across the matcher's channel to the
# back of u_line1, and the line buffers are the block's facing pair.
set east_x [snap_x [expr {$die_width - $macro_edge_margin - $half_width}] down]
set bank0_y [snap_y $macro_edge_margin up]
place_pair u_bank0 $east_x $bank0_y [snap_y [expr {$bank0_y + $half_height + $channel_min}] up]
set catalog [find_instance RM_IHPSG13_1P_256x64* u_catalog]
set catalog_y [snap_y [expr {$corridor_high + $macro_halo}] up]
lappend placements $catalog $east_x $catalog_y MX
set line1 [find_instance RM_IHPSG13_1P_64x64* u_line1]
set line0 [find_instance RM_IHPSG13_1P_64x64* u_line0]
set line_x [snap_x [expr {$die_width - $macro_edge_margin - $line_width}] down]
set line1_y [snap_y [expr {$catalog_y + $catalog_height + $channel_min}] up]
set matcher_channel [expr {$line1_y - $catalog_y - $catalog_height}]
set line0_y [snap_y [expr {$die_height - $macro_edge_margin - $line_height}] down]
set line_gap [expr {$line0_y - $line1_y - $line_height}]
if {$line_gap < $line_gap_min} {
  error "the line buffers are [format %.1f $line_gap] um apart, under $line_gap_min um"
}
lappend placements $line1 $line_x $line1_y MX $line0 $line_x $line0_y R0

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Check the macros against the corridor, the edges, the channels and each other
foreach {bank channel} $channels {
  if {$channel < $channel_min - 1e-6} {
    error "the channel of $bank is [format %.1f $channel] um, under $channel_min um"
  }
}
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  if {[um [$box yMin]] < $corridor_high + $macro_halo - 0.001 && [um [$box yMax]] > $corridor_low - $macro_halo + 0.001} {
    error "[$inst getName] enters the corridor band"
  }
  foreach gap [list [um [$box xMin]] [um [$box yMin]] [expr {$die_width - [um [$box xMax]]}] [expr {$die_height - [um [$box yMax]]}]] {
    if {$gap < $macro_edge_margin - 1e-6} {
      error "[$inst getName] is [format %.2f $gap] um from the die edge"
    }
  }
  foreach {other - - -} $placements {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {[um [expr {max($dx, $dy)}]] < 2.0 * $macro_halo - 1e-6} {
      error "[$inst getName] and [$other getName] are closer than two halos"
    }
  }
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the corridor beside the west column free of cells, as in the block
set column_east [expr {$column_x + $half_width + $macro_halo}]
set reach_x [expr {$bus_stage_reach - 10.0}]
set west_stage_east [snap_x $reach_x down]
create_blockage -region [list $west_stage_east $corridor_low $column_east $corridor_high]

# Keep the rows over bank 1 free
# The column's spare height lies there, in a pocket that only its east end
# reaches.
create_blockage -region [list $core_x [snap_y $west_top up] $column_east [expr {$core_y + $core_height}]]

# Find the window logic
# The window sum adds bytes captured at the pins of all four banks. Cells fed
# from the capture flops of window_banks_min banks or more are kept at the
# east end of the corridor with the aspect corrector, between the mouths of
# the west channels and the way to bank 0.
set reached [dict create]
set pending {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  foreach half {u_macro_low u_macro_high} {
    set macro [find_instance RM_IHPSG13_1P_256x64* $bank.$half]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lappend pending [list $load $bank]
        }
      }
    }
  }
}
# The walk from each bank's outputs goes through the read select into the
# capture flops, and from their outputs on through logic.
set capture_outputs {}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] load bank
  set pending [lrange $pending 0 end-1]
  set inst [$load getInst]
  if {[is_storage [$inst getMaster]]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend capture_outputs [list [$output getNet] $bank]
      }
    }
    continue
  }
  set key "[$inst getName] $bank"
  if {[dict exists $reached $key]} {
    continue
  }
  dict set reached $key 1
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && ![[[$next getInst] getMaster] isBlock]} {
          lappend pending [list $next $bank]
        }
      }
    }
  }
}
set fed [dict create]
set pending $capture_outputs
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net bank
  set pending [lrange $pending 0 end-1]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [is_storage $master]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $seen "$name $bank"]} {
      continue
    }
    dict set seen "$name $bank" 1
    dict lappend fed $name $bank
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $bank]
      }
    }
  }
}
set window_logic {}
dict for {name banks} $fed {
  if {[llength $banks] >= $window_banks_min} {
    lappend window_logic [$block findInst $name]
  }
}
puts "window logic: [llength $window_logic] cells fed from $window_banks_min banks or more"

# Place units by region, as in the block
# The bus stages end inside their reach from the edges. The column end holds
# the aspect corrector and the window logic at the corridor's east end. The
# ring node sits under the ring pins, in the middle of the free north span
# between bank 1 and u_line0.
set line0_west [expr {$line_x - $macro_halo}]
set ring_centre [expr {($column_east + $line0_west) / 2.0}]
set band_low [snap_y $corridor_low up]
set band_high [snap_y $corridor_high down]
set top_row [snap_y [expr {$die_height - $core_margin_y}] down]
foreach {name levels extra x_low y_low x_high y_high} [list \
  bus_west u_bus_west {} $core_margin_x $band_low $west_stage_east $band_high \
  bus_east u_bus_east {} [snap_x [expr {$die_width - $reach_x}] up] $band_low \
    [expr {$die_width - $core_margin_x}] $band_high \
  column_end u_aspect $window_logic [snap_x $column_east up] [snap_y [expr {$band_low - $aspect_reach}] down] \
    [snap_x [expr {$column_east + $aspect_width}] up] [snap_y [expr {$band_high + $aspect_reach}] up] \
  ring_node u_ring_node {} [snap_x [expr {$ring_centre - $ring_width / 2.0}] down] \
    [snap_y [expr {$top_row - $ring_height}] down] [snap_x [expr {$ring_centre + $ring_width / 2.0}] up] $top_row] {
  set members {}
  foreach level $levels {
    set named [instances_under $level]
    if {[llength $named] == 0} {
      error "no instances match $level"
    }
    set members [concat $members $named]
  }
  set members [concat $members [fanin_logic $members $cone_depth]]
  foreach inst $extra {
    if {$inst ni $members} {
      lappend members $inst
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  set area 0.0
  foreach inst $members {
    $region addInst $inst
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set fill [expr {$area / (($x_high - $x_low) * ($y_high - $y_low))}]
  puts [format "region %s holds %d instances (%.0f um2, %.0f%% of it) in (%.2f %.2f) (%.2f %.2f)" \
    $name [llength $members] $area [expr {100.0 * $fill}] $x_low $y_low $x_high $y_high]
  if {$fill > $place_density} {
    error "region $name is too small for its cells"
  }
}

# Keep the catalog's capture flops at its pins
# The matcher's logic lies west of the catalog, and the placer pulls the flops
# that capture the catalog's reads towards it, so that the macro's outputs
# drive wires of up to 600 um, over their 64 fF limit once the clock tree
# stage takes the buffers off a read that misses its margin. A strip of rows
# over the catalog's pin edge holds them.
set capture_flops {}
foreach iterm [$catalog getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set front [list [$iterm getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[is_storage $master]} {
        if {$inst ni $capture_flops} {
          lappend capture_flops $inst
        }
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
}
set strip_low [snap_y [expr {$catalog_y + $catalog_height + $macro_halo}] up]
set strip_high [snap_y [expr {$strip_low + $capture_strip_height}] up]
set region [odb::dbRegion_create $block catalog_capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [snap_x $east_x up]] [dbu $strip_low] [dbu [snap_x [expr {$east_x + $half_width}] down]] [dbu $strip_high]
foreach inst $capture_flops {
  $region addInst $inst
}
puts [format "region catalog_capture holds %d flops in (%.2f %.2f) (%.2f %.2f)" [llength $capture_flops] \
  $east_x $strip_low [expr {$east_x + $half_width}] $strip_high]
if {[llength $capture_flops] == 0} {
  error "no flop captures the catalog's reads"
}

# Report the floorplan
set core_area [expr {$core_width * $core_height}]
set report [open $reports/2_1_floorplan.rpt w]
set lines [list \
  cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $macro_area] \
  utilization_target $util_target \
  die_height_at_target_um [format %.1f $die_height_util] \
  west_column_needed_um [format %.1f $west_height] \
  east_column_needed_um [format %.1f $east_height] \
  outline_short $outline_short \
  die_width_um [format %.2f $die_width] \
  die_height_um [format %.2f $die_height] \
  core_width_um [format %.2f $core_width] \
  core_height_um [format %.2f $core_height] \
  core_area_um2 [format %.0f $core_area] \
  aspect [format %.4f [expr {$die_width / $die_height}]] \
  utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]]
foreach {bank channel} $channels {
  lappend lines channel_${bank}_um [format %.2f $channel]
}
lappend lines matcher_channel_um [format %.2f $matcher_channel] corridor_band_low_um [format %.2f $corridor_low] \
  corridor_band_high_um [format %.2f $corridor_high] line_gap_um [format %.2f $line_gap] \
  window_logic_cells [llength $window_logic]
foreach {label value} $lines {
  puts $report [format "%-26s %s" $label $value]
  puts [format "%-26s %s" $label $value]
}
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  puts $report [format "macro %-44s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
save_stage 2_1_floorplan

# Swap in scan flops
source $::env(SCRIPTS_DIR)/scan_swap.tcl
save_stage 2_2_scan_swap

# Read the constraints after the swap, as in the block
read_constraints

# Place the pins
source $::env(SCRIPTS_DIR)/pins.tcl
save_stage 2_3_pins

# Build the power grid
source $::env(SCRIPTS_DIR)/pdn.tcl
save_stage 2_floorplan
