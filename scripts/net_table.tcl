#==============================================================================
# net_table.tcl : worst setup slack and capacitance of listed nets
#==============================================================================

# Words come from the environment: DEF, SDC, SPEF, NETS (one net a line), LABEL
# and THREADS

source [file join [file dirname [info script]] .. flow kit.tcl]
set label $::env(LABEL)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

set nets {}
set channel [open $::env(NETS)]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line ne ""} {
    lappend nets $line
  }
}
close $channel
if {[llength $nets] == 0} {
  puts "FAIL $label: no nets in $::env(NETS)"
  exit 1
}

read_kit_lefs
read_corner slow
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance fF

set failures 0
proc fail {net reason} {
  global failures label
  puts "FAIL $label $net: $reason"
  incr failures
}

# The net by its name as the timer gives it, or with the brackets escaped as
# in the DEF
proc find_net {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_nets -quiet [list $form]]
    if {[llength $found] == 1} {
      return $found
    }
  }
  return ""
}

# Largest figure of report_net's total capacitance, which gives the smallest
# and largest of rise and fall when they differ
proc total_cap {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 4 [get_full_name $net]}]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp -line {^\s*Total capacitance:\s*(.*)$} $text -> figures]} {
    return ""
  }
  # The range is written SMALLEST-LARGEST, so no figure takes a sign
  set largest ""
  foreach figure [regexp -all -inline {[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $figures] {
    if {$largest eq "" || $figure > $largest} {
      set largest $figure
    }
  }
  return $largest
}

foreach name $nets {
  set net [find_net $name]
  if {$net eq ""} {
    fail $name "not found in $::env(DEF)"
    continue
  }
  set pins [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set cap [total_cap $net]
  if {$worst eq ""} {
    fail $name "no setup slack on any of its [llength $pins] pins"
    continue
  }
  if {![string is double -strict $cap]} {
    fail $name "no total capacitance in report_net"
    continue
  }
  puts [format "net %s %s %.5f %.3f %d %s" $label $name $worst $cap [llength $pins] $worst_pin]
}

puts "net_table $label: [llength $nets] nets, $failures failed"
exit [expr {$failures > 0}]
