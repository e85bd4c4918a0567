#==============================================================================
# clock_report.tcl : clock insertion delay and skew at one corner
#==============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
set corner $::env(CORNER)

set insertion_limit 3.0
set skew_limit      0.6
set sram_clock_pins 18

read_kit_lefs
read_corner $corner
read_def $::env(DEF)

# Extraction, with the flow's rules and corner scaling
source [file join [file dirname [info script]] .. flow extract.tcl]
extract_corner $corner $::env(SPEF)
read_spef $::env(SPEF)

read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Arrivals at the register and SRAM clock pins
#------------------------------------------------------------------------------

set failures 0
proc verdict {ok name detail} {
  global failures corner
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] "$name $corner" $detail]
  if {!$ok} {
    incr failures
  }
}

foreach clock {core_clk motion_clk} {
  set arrivals {}
  set macro_pins 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      verdict 0 "${clock}_arrival" "no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      incr macro_pins
    }
  }
  if {[llength $arrivals] == 0} {
    verdict 0 "${clock}_sinks" "no clock pins found"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set sinks [format "%d clock pins, %d of them on SRAMs" [llength $arrivals] $macro_pins]

  if {$clock eq "core_clk"} {
    verdict [expr {$macro_pins == $sram_clock_pins}] core_clk_sinks "$sinks, $sram_clock_pins expected"
    verdict [expr {$latest <= $insertion_limit}] core_clk_insertion \
      [format "%.3f ns at most %.1f, from %.3f (latest %s)" $latest $insertion_limit $earliest $latest_pin]
  } else {
    puts [format "INFO %-28s %.3f to %.3f ns, %s" "motion_clk_insertion $corner" $earliest $latest $sinks]
  }
  verdict [expr {$skew <= $skew_limit}] ${clock}_skew \
    [format "%.3f ns at most %.1f, %s to %s" $skew $skew_limit $earliest_pin $latest_pin]
}

puts "clock_report $corner: $failures failed"
exit [expr {$failures > 0}]
