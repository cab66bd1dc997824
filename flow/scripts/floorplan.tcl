# Floorplan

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
# The core holds the cells and macros at the target utilization, so its area
# is (cell area + macro area) / util_target. The die is aspect_target times
# as wide as it is tall and the core is inset by the margins mx and my:
#   (aspect H - 2 mx) (H - 2 my) = core area
# which is a quadratic in the die height H. Core edges are then snapped to
# whole sites and rows.
set core_target [expr {($cell_area + $macro_area) / $util_target}]
set quad_b [expr {-(2.0 * $core_margin_x + 2.0 * $aspect_target * $core_margin_y)}]
set quad_c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect_target * $quad_c)) / (2.0 * $aspect_target)}]
set die_height_util $die_height

# Check the bank column against the die height
# From north to south the column holds bank 0, channel A, bank 1, the
# corridor, bank 2, channel B and bank 3, with the edge margin at both ends.
# Each channel is the clear width plus a halo on both sides, and four rows
# cover the snapping of the four banks to the rows.
set bank_master [[find_instance RM_IHPSG13_1P_512x64* u_bank0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set channel_min [expr {$channel_min_clear + 2.0 * $macro_halo}]
set column_height [expr {4.0 * $bank_height + $corridor_height + 2.0 * $channel_min \
  + 2.0 * $macro_edge_margin + 4.0 * $row_height}]
set outline_short [expr {$die_height < $column_height}]
if {$outline_short} {
  puts "WARNING: the outline at [format %.0f [expr {100 * $util_target}]]% is [format %.1f $die_height] um tall and the bank column needs [format %.1f $column_height] um, so the die is raised to the column"
  set die_height $column_height
}

# Snap the core to sites and rows
set rows [expr {int(ceil(($die_height - 2.0 * $core_margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set sites [expr {int(round(($aspect_target * $die_height - 2.0 * $core_margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make the routing tracks
# The cells' pins sit on a 0.48 um grid across and 0.42 um up, so every
# lower layer gets both pitches, which the router's default tracks miss.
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

# Place the bank column
# Banks 0 and 2 face south (R0) and banks 1 and 3 face north (MX), so each
# channel holds the pins of the two banks beside it. The corridor between
# banks 1 and 2 has no pins on either side. The channels share what the
# corridor leaves.
set column_x [snap_x $macro_edge_margin up]
set bank3_y [snap_y $macro_edge_margin up]
set bank0_y [snap_y [expr {$die_height - $macro_edge_margin - $bank_height}] down]
set channel_free [expr {$bank0_y - $bank3_y - 3.0 * $bank_height - $corridor_height}]
set bank2_y [snap_y [expr {$bank3_y + $bank_height + $channel_free / 2.0}] up]
set bank1_y [snap_y [expr {$bank2_y + $bank_height + $corridor_height}] up]

set channel_b [expr {$bank2_y - $bank3_y - $bank_height}]
set corridor [expr {$bank1_y - $bank2_y - $bank_height}]
set channel_a [expr {$bank0_y - $bank1_y - $bank_height}]
if {$channel_a < $channel_min || $channel_b < $channel_min} {
  error "channels of [format %.1f $channel_a] and [format %.1f $channel_b] um are under $channel_min um"
}

set placements {}
foreach {level y orient} [list u_bank0 $bank0_y R0 u_bank1 $bank1_y MX u_bank2 $bank2_y R0 u_bank3 $bank3_y MX] {
  set inst [find_instance RM_IHPSG13_1P_512x64* $level]
  lappend placements $inst $column_x $y $orient
}

# Find the corridor band between the halos
set corridor_low [expr {$bank2_y + $bank_height + $macro_halo}]
set corridor_high [expr {$bank1_y - $macro_halo}]

# Place the line buffers
# The pair faces across the north-east quarter, u_line1 facing north from
# the corridor and u_line0 facing south from the north edge, so that the
# sweep's column sums (about 1,900 flops) fit between them.
set line1 [find_instance RM_IHPSG13_1P_64x64* u_line1]
set line0 [find_instance RM_IHPSG13_1P_64x64* u_line0]
set line_width [um [[$line0 getMaster] getWidth]]
set line_height [um [[$line0 getMaster] getHeight]]
set east_x [snap_x [expr {$die_width - $macro_edge_margin - $line_width}] down]
set line1_y [snap_y $bank1_y up]
set line0_y [snap_y [expr {$die_height - $macro_edge_margin - $line_height}] down]
set line_gap [expr {$line0_y - $line1_y - $line_height}]
if {$line_gap < $line_gap_min} {
  error "the line buffers are [format %.1f $line_gap] um apart, under $line_gap_min um"
}
lappend placements $line1 $east_x $line1_y MX $line0 $east_x $line0_y R0

# Place the catalog
# It sits in the south-east corner with its pins facing north to the matcher.
set catalog [find_instance RM_IHPSG13_1P_256x64* u_catalog]
set catalog_width [um [[$catalog getMaster] getWidth]]
set catalog_height [um [[$catalog getMaster] getHeight]]
set catalog_x [snap_x [expr {$die_width - $macro_edge_margin - $catalog_width}] down]
set catalog_y [snap_y $macro_edge_margin up]
lappend placements $catalog $catalog_x $catalog_y MX

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Check the macros against the corridor and the edges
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
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the corridor beside the column free of cells
# Banks block Metal1 to Metal4, so a cell there that serves both channels
# reaches them only around the west or east end of the column. The west
# margin holds a few tracks and overflows, so such logic is kept to the
# east end. The west bus stage keeps its region at the west end.
set column_east [expr {$column_x + $bank_width + $macro_halo}]
set reach_x [expr {$bus_stage_reach - 10.0}]
set west_stage_east [snap_x $reach_x down]
create_blockage -region [list $west_stage_east $corridor_low $column_east $corridor_high]

# Find the window logic
# The window sum adds bytes captured at the pins of banks in both channels.
# The placer would put it between the capture flops of one channel and reach
# the other channel around the west end of the column. Cells fed from the
# capture flops of both channels are therefore kept at the east end.
set reached [dict create]
set pending {}
foreach {level channel} {u_bank0 A u_bank1 A u_bank2 B u_bank3 B} {
  set bank [find_instance RM_IHPSG13_1P_512x64* $level]
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![is_storage [$flop getMaster]]} {
        continue
      }
      foreach output [$flop getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $channel]
        }
      }
    }
  }
}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net channel
  set pending [lrange $pending 0 end-1]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [is_storage $master]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $reached $name] && $channel in [dict get $reached $name]} {
      continue
    }
    dict lappend reached $name $channel
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $channel]
      }
    }
  }
}
set window_logic {}
dict for {name channels} $reached {
  if {"A" in $channels && "B" in $channels} {
    lappend window_logic [$block findInst $name]
  }
}
puts "window logic: [llength $window_logic] cells fed from both channels"

# Place units by region
# Global placement keeps every other cell out of a region, so each region
# takes the logic that feeds its unit's flops and gates as well as the
# named instances. The bus stages end inside their reach from the edges,
# less a margin for the widest flop. The column end holds the aspect
# corrector and the window logic at the corridor's east end, reaching north
# and south towards the mouths of both channels. The ring node sits under the
# ring pins, in the middle of the free north span.
set line0_west [expr {$east_x - $macro_halo}]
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

# Report the floorplan
set core_area [expr {$core_width * $core_height}]
set report [open $reports/2_1_floorplan.rpt w]
foreach {label value} [list \
  cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $macro_area] \
  utilization_target $util_target \
  die_height_at_target_um [format %.1f $die_height_util] \
  column_height_needed_um [format %.1f $column_height] \
  outline_short $outline_short \
  die_width_um [format %.2f $die_width] \
  die_height_um [format %.2f $die_height] \
  core_width_um [format %.2f $core_width] \
  core_height_um [format %.2f $core_height] \
  core_area_um2 [format %.0f $core_area] \
  aspect [format %.4f [expr {$die_width / $die_height}]] \
  utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
  channel_a_um [format %.2f $channel_a] \
  corridor_um [format %.2f $corridor] \
  channel_b_um [format %.2f $channel_b] \
  corridor_band_low_um [format %.2f $corridor_low] \
  corridor_band_high_um [format %.2f $corridor_high] \
  line_gap_um [format %.2f $line_gap]] {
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

# Read the constraints
# They are read only now because the swap rebuilds every flop, and
# exceptions read before it would lose their instances.
read_constraints

# Place the pins
source $::env(SCRIPTS_DIR)/pins.tcl
save_stage 2_3_pins

# Build the power grid
source $::env(SCRIPTS_DIR)/pdn.tcl
save_stage 2_floorplan
