#==============================================================================
# mode_sdc.tcl : stand-alone SDC of one mode for hand-off
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)

read_kit_lefs
read_corners
read_def $::env(DEF)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Mode constraints on the routed layout
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Reference pins
# The port budgets count from the register nearest the mean clock arrival.
# That register is found here at the slow and fast corners and named in the
# hand-off copy, which then needs neither the sign-off procedures nor a layout.
set reference_pins {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  dict set reference_pins [get_name $clock] [get_full_name [lindex $words 3]]
}

# Flattened text
set sdc_folder [file dirname $::env(MODE_SDC)]
set channel [open $sdc_folder/common.sdc]
set common_text [string trimright [read $channel]]
close $channel

set channel [open $::env(MODE_SDC)]
set mode_lines [split [string trimright [read $channel]] \n]
close $channel

set lines {}
foreach line $mode_lines {
  if {[regexp {^source .*common\.sdc\]$} $line]} {
    lappend lines {*}[split $common_text \n]
  } else {
    lappend lines $line
  }
}

set flat {}
set banner [file tail $::env(MODE_SDC)]
foreach line $lines {
  if {[string match "# $banner :*" $line]} {
    set line "# [file tail $::env(HANDOFF_SDC)][string range $line [string length "# $banner"] end]"
  }
  if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
    lappend flat "# Registers nearest the mean clock arrival of this layout, at the slow and fast corners"
    lappend flat "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^set (\S+)(\s+)\[at_mean_arrival (\S+)\]$} $line -> name space clock]} {
    set pin [dict get $reference_pins $clock]
    lappend flat "set $name$space\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    continue
  }
  lappend flat $line
}

# The copy must stand alone
set flat_text [join $flat \n]
if {[regexp -line {^source |at_mean_arrival} $flat_text found]} {
  error "[file tail $::env(HANDOFF_SDC)] still holds: $found"
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel $flat_text
close $channel

dict for {clock pin} $reference_pins {
  puts "reference $clock $pin"
}
