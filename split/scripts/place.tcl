# Placement of the split-bank derivative
# The block's placement, followed by the spare cell clusters, which the block
# received in release 1.3's change of its routed layout. The clusters follow
# release 1.3's rules and names (flow/scripts/change_place.tcl): one for every
# 1,500 flops of a unit and at least one for each unit, at the mean place of
# equal shares of its flops along x. Here they are put at those points and
# legalized with the rest, in place of gaps in a routed layout.

source flow/scripts/place.tcl
source flow/scripts/change_settings.tcl
source flow/scripts/change_place.tcl

proc place_in_gap {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

add_spare_cells
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_place
write_def $results/3_place.def
write_verilog $results/3_place.v
set report [open $reports/3_place.rpt a]
puts $report "spare cells: [llength $::spare_cells_added]"
close $report
