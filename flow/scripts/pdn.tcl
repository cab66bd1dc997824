# Power grid

set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps
# The limit is 3% of the supply, 32 mV at the slow corner. Averaged over the
# core the drop is small (0.1 W spread over 2 mm2), but next to dense logic
# the Metal1 rails carry far more than the mean and their drop grows with the
# square of the distance between via stacks. A vectorless analysis of the
# placed block at 0.1 W found 4.1% worst with TopMetal1 straps of each net
# every 90 um and 1.8% every 45 um, so the straps stand every 45 um. They are
# kept at the minimum width, because each strap's via stacks close the
# Metal2 and Metal4 tracks under it, and Metal5 stays sparse for the same
# reason.

# Find the corridor band, which gets no Metal5 strap
set bank1_box [[find_instance RM_IHPSG13_1P_512x64* u_bank1] getBBox]
set bank2_box [[find_instance RM_IHPSG13_1P_512x64* u_bank2] getBBox]
set corridor_low [um [$bank2_box yMax]]
set corridor_high [um [$bank1_box yMin]]
set core [$block getCoreArea]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 2.0}] -spacing [expr {$tm1_strap_pitch / 2.0 - $tm1_strap_width}]

# Lay Metal5 straps south and north of the corridor
# Each strap runs along the middle of a row, VSS in one row and VDD in the
# next, and stays narrow. The router's grid builder drops a rail's via
# stack to TopMetal1 where a strap lies over the rail or within about half a
# row of it, which leaves the rail floating. Offsets are to strap centres.
# The pitch is a whole number of row pairs, and each set stops short of the
# corridor band.
set row_pair [expr {2.0 * $row_height}]
set m5_pitch [expr {round($m5_strap_pitch / $row_pair) * $row_pair}]
set m5_spacing [expr {$row_height - $m5_strap_width}]
set m5_offset [expr {$row_pair + $row_height / 2.0}]
set pair_reach [expr {$row_height + $m5_strap_width / 2.0}]
set south_count [expr {int(floor(($corridor_low - $core_y - $m5_offset - $pair_reach) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_pitch -spacing $m5_spacing \
  -offset $m5_offset -number_of_straps $south_count -starts_with GROUND
set north_offset [expr {$m5_offset + ceil(($corridor_high + $m5_strap_width / 2.0 - $core_y - $m5_offset) / $m5_pitch) * $m5_pitch}]
set north_count [expr {int(floor(($core_top - $core_y - $north_offset - $pair_reach) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_pitch -spacing $m5_spacing \
  -offset $north_offset -number_of_straps $north_count -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5
# straps across each macro pick them up and TopMetal1 feeds the straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch 15.12 -spacing 5.36 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
