# Cells and nets of a layout stage
#
# Writes GROWTH_DIR/STAGE.tsv from build/pembina_tde/STAGE.odb: one line for
# every instance (name, master) and one for every signal net (name, drivers,
# loads), which flow/reports/cell_growth.py compares across the stages.

set stage $::env(GROWTH_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
file mkdir $::env(GROWTH_DIR)
set path $::env(GROWTH_DIR)/$stage.tsv
set handle [open $path w]

# List the instances
set count 0
foreach inst [$block getInsts] {
  puts $handle "inst\t[$inst getName]\t[[$inst getMaster] getName]"
  incr count
}

# List the signal nets with their drivers and loads
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  puts $handle "net\t[$net getName]\t[join $drivers { }]\t[join $loads { }]"
  incr nets
}
close $handle
puts "$stage: $count instances and $nets nets written to $path"
