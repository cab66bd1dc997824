# Scan flop swap

# Map each flop to its muxed-D twin
# The twins keep D, CLK, RESET_B, Q and Q_N and add SCD and SCE. The master
# can't be swapped in place because the pin counts differ, so every flop is
# rebuilt under its own name with its nets moved over.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Collect the flops first, since the loop below changes the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
