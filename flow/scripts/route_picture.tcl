# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_final.def

# Show the macros, cells and signal wires without the grid
# The picture needs the GUI, which never exits on an error by itself.
if {[catch {
  foreach hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopVia1 Instances/Physical/*} {
    if {[catch {gui::set_display_controls $hidden visible false}]} {
      puts "no display control $hidden"
    }
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set microns [$block getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
  save_image -area $area -width 1800 $::env(REPORTS_DIR)/7_final.png
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
