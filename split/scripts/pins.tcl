# Pin placement of the split-bank derivative

# Place every signal pin where release 1.5's abstract has it
# The chip's floorplan is built around that abstract, so each pin takes its
# layer, place and size from it, whatever the macros do. Every port must have
# exactly one shape there, and the abstract may hold no port that the
# netlist lacks.
set reference split/reference/pembina_tde.lef
set block [ord::get_db_block]
set shapes [dict create]
set handle [open $reference r]
set name ""
set layer ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set layer ""
  } elseif {[regexp {^  END (\S+)$} $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {$name ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
  }
}
close $handle

set placed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $port]} {
    error "port $port has no pin in $reference"
  }
  set pin [dict get $shapes $port]
  if {[llength $pin] != 1} {
    error "port $port has [llength $pin] shapes in $reference"
  }
  lassign [lindex $pin 0] layer x0 y0 x1 y1
  place_pin -pin_name $port -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  dict unset shapes $port
  incr placed
}
if {[dict size $shapes] > 0} {
  error "$reference has pins that the netlist lacks: [lrange [dict keys $shapes] 0 9]"
}
puts "pins placed from $reference: $placed"
