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

# Build the trees through the clock gates
# Every cell of the kit has a fanout limit of 8, the tree's leaves included.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers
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

# Repair setup, then hold
# Hold into the SRAM inputs needs its own margin at the slow corner.
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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

save_stage 4_cts

# Report timing and the tree
estimate_parasitics -placement
report_stage_figures 4_cts
report_clock_trees $reports/4_cts_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/4_cts_hold.rpt
