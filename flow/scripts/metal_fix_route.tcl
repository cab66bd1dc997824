# Routing of the metal fix with every other wire held

source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/metal_fix_settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $metal_fix_work/patched.def
set block [ord::get_db_block]
set handle [open $metal_fix_work/nets.txt]
set rerouted [split [string trim [read $handle]] "\n"]
close $handle
set cells [llength [$block getInsts]]

# Hold every other net
# The router moves the wires of other nets to make way, whatever their wire
# type or dont_touch mark. Each other net therefore becomes special, with
# every shape of its wire as a special wire, and is only an obstacle here.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $rerouted} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes, routing [llength $rerouted] nets"

# Route the changed nets on the fix layers
set_routing_layers -signal $metal_fix_layer_min-$metal_fix_layer_max
foreach {layer adjustment} $metal_fix_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $reports/10_metal_fix_drc.rpt -droute_end_iter $route_iterations \
  -top_routing_layer $metal_fix_layer_max -verbose 1
set violations [route_violations $reports/10_metal_fix_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  error "the router left $violations violations, listed in $reports/10_metal_fix_drc.rpt"
}
if {[llength [$block getInsts]] != $cells} {
  error "the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# Write the routed nets alone
# A special wire of odd width can't be written as a path, so the held shapes
# are dropped before the DEF is written.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $metal_fix_work/routed.def
