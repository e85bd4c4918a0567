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

# The period that the session took from the environment is written out, so
# that the copy reads the same without it
set flat {}
set banner [file tail $::env(MODE_SDC)]
set period_block 0
foreach line $lines {
  if {[string match "# The core period is *" $line] || [string match "# sign-off give theirs in CORE_PERIOD_NS*" $line]} {
    continue
  }
  if {$line eq "if \{\[info exists ::env(CORE_PERIOD_NS)\]\} \{"} {
    set period_block 1
    continue
  }
  if {$period_block} {
    if {$line eq "\}"} {
      set period_block 0
      lappend flat "set core_period   [format %g [get_property [get_clocks core_clk] period]]"
    }
    continue
  }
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
if {[regexp -line {^source |at_mean_arrival|CORE_PERIOD_NS} $flat_text found]} {
  error "[file tail $::env(HANDOFF_SDC)] still holds: $found"
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel $flat_text
close $channel

dict for {clock pin} $reference_pins {
  puts "reference $clock $pin"
}
