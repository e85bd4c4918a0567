#==============================================================================
# scan_figures.tcl : scan chains of a final netlist for integration
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_kit_lefs
read_verilog $::env(NETLIST)
link_design focus_est
set block [ord::get_db_block]

# Chain lists
set chains {}
foreach row [read_csv $::env(CHAINS)] {
  dict lappend chains [dict get $row chain] [list [dict get $row instance] [dict get $row clock]]
}

# Ports reach the chain ends through buffers, delay cells and inverters. The
# inverters are counted, so that an inverted end shows.
proc through_buffers {iterm direction} {
  global inversions
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
    return $iterm
  }
  if {[string match sg13g2_inv* $master]} {
    incr inversions
  }
  if {$direction eq "in"} {
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    return [next_loads [[$inst findITerm $output] getNet]]
  }
  return [driver_of [[$inst findITerm A] getNet]]
}

proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads {*}[through_buffers $iterm in]
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [through_buffers $iterm out]
    }
  }
  return {}
}

proc iterm_name {iterm} {
  if {$iterm eq ""} {
    return none
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set failures 0
dict for {chain members} $chains {
  set first [lindex $members 0 0]
  set last  [lindex $members end 0]
  set clocks [lsort -unique [lmap member $members {lindex $member 1}]]

  set inversions 0
  set loads [next_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set entry [join [lmap iterm $loads {iterm_name $iterm}] ", "]
  set exit [iterm_name $driver]

  set linked [expr {$entry eq "$first/SCD" && $exit eq "$last/Q" && $inversions % 2 == 0}]
  if {!$linked} {
    incr failures
  }
  puts [format "chain %d  %4d flops  clock %-10s scan_in\[%d\] to %s, %s to scan_out\[%d\]%s" \
    $chain [llength $members] [join $clocks /] $chain $entry $exit $chain [expr {$linked ? "" : "  (not the listed ends)"}]]
}
puts "scan chains: [dict size $chains], ends not as listed: $failures"
exit [expr {$failures > 0}]
