# Placement picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Show cells, macros, pins and the upper grid with the bus stages marked
# The picture needs the GUI, which never exits on an error by itself.
if {[catch {
  gui::set_display_controls "*" visible true
  foreach hidden {Rows/* Tracks/* Nets/Signal Layers/Metal1 Layers/Metal2 Layers/Metal4 Layers/Via1 Layers/Via2 Layers/Via3} {
    if {[catch {gui::set_display_controls $hidden visible false}]} {
      puts "no display control $hidden"
    }
  }
  foreach level {u_bus_west u_bus_east} {
    select -type Inst -name "${level}\\..*" -highlight 0
  }
  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
  save_image -area $area -width 1800 $::env(REPORTS_DIR)/3_place.png
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
