#==============================================================================
# check_abstract.tcl : abstract LEF read back against the netlist
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set failures 0

proc verdict {name passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Kit views and the abstract
read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $sram_masters {
  read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}
read_lef $::env(LEF)

# Netlist
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design focus_est
set block [ord::get_db_block]

set master [[ord::get_db] findMaster focus_est]
verdict master [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] \
  [format "%.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

# Signal pins
set missing {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend missing [$bterm getName]
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
verdict signal_pins [expr {[llength $missing] == 0}] \
  "[llength [$block getBTerms]] ports, shapes on [dict keys $pin_layers], missing or wrong direction: [llength $missing] $missing"

# Supply pins
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  verdict supply_$net [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && [dict keys $layers] eq "TopMetal1"}] \
    "[dict keys $layers], [expr {[dict size $layers] ? [dict get $layers TopMetal1] : 0}] straps"
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
verdict obstructions [expr {[lsort [dict keys $obstructed]] eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] \
  "on [lsort [dict keys $obstructed]]"

puts "check_abstract: $failures failed"
if {$failures} {
  exit 1
}
