# Tie cell sharing of the split-bank derivative
# The block's sharing, which leaves the spare clusters' own ties as they are.
# The block received its spares after routing, so its sharing never met them.

source flow/scripts/tie_share.tcl
rename share_ties share_block_ties

proc share_ties {} {
  # Take the spare ties off their nets
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend held $inst $output [$output getNet]
        $inst setDoNotTouch 0
        $output disconnect
      }
    }
  }

  share_block_ties

  # Put them back
  foreach {inst output net} $held {
    $output connect $net
    $inst setDoNotTouch 1
  }
  puts "spare ties kept: [expr {[llength $held] / 3}]"
}
