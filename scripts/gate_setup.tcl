#==============================================================================
# gate_setup.tcl : setup slack of the inferred clock gates' enables
#==============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]

# Placed layout with the flow's constraints and ideal clocks, or the final
# layout with its extraction and propagated clocks
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  read_corner slow
  read_sdc $::env(SDC)
  source $rc_settings
  estimate_parasitics -placement
} else {
  read_kit_lefs
  read_corner slow
  read_def $::env(DEF)
  source [file join [file dirname [info script]] .. flow extract.tcl]
  extract_corner slow $::env(SPEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

set slacks {}
foreach pin [get_pins -hierarchical {clockgate*/GATE}] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "FAIL gate_setup no setup check at [get_full_name $pin]"
    exit 1
  }
  lappend slacks [list $slack [get_full_name $pin]]
}
if {![llength $slacks]} {
  puts "FAIL gate_setup no inferred clock gate found"
  exit 1
}
set slacks [lsort -real -index 0 $slacks]
set below 0
foreach entry $slacks {
  if {[lindex $entry 0] < 0.4} {
    incr below
  }
}
puts [format "gate_setup %s: %d gates, worst %.3f ns at %s, %d below 0.4 ns" $::env(STAGE) [llength $slacks] \
  {*}[lindex $slacks 0] $below]
exit [expr {[lindex $slacks 0 0] < 0}]
