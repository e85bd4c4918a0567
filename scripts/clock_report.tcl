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

#------------------------------------------------------------------------------
# Register clock pins by instance
#------------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $sram_masters} {
    dict lappend register_pins [get_full_name $cell] $pin
  }
}

# Clock pins of the flip-flops that own any of the pins given
proc register_clock_pins {pins} {
  global register_pins
  set clock_pins {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_pins $cell]} {
      dict set clock_pins $cell [dict get $register_pins $cell]
    }
  }
  return [concat {*}[dict values $clock_pins]]
}

# Pins with an arrival, as {arrival name}, earliest first
proc sorted_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

#------------------------------------------------------------------------------
# SRAM clock pins against their read data's capture registers
#------------------------------------------------------------------------------

# The capture registers are the first flip-flops after the macro's data
# outputs. Most read ports pass a hold or bypass multiplexer before their
# register, so the trace goes through logic as well as buffers.
set offsets {}
set read_pins 0
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $sram_masters} continue
  if {![regexp {^([AB])_CLK$} [get_property $pin lib_pin_name] -> port]} continue

  set arrival [get_property $pin arrival_max_rise]
  set data_pins [get_pins -quiet [get_full_name $cell]/${port}_DOUT*]
  set captures {}
  if {[llength $data_pins] > 0} {
    set captures [sorted_arrivals [register_clock_pins [get_fanout -from $data_pins -endpoints_only -flat]]]
  }
  if {![string is double -strict $arrival]} {
    # Failed above as core_clk_arrival
    continue
  }
  if {[llength $captures] == 0} {
    puts [format "INFO %-28s %s at %.3f ns, no capture registers of read data" "sram_leaf $corner" \
      [get_full_name $pin] $arrival]
    continue
  }
  incr read_pins
  set low  [expr {$arrival - [lindex $captures end 0]}]
  set high [expr {$arrival - [lindex $captures 0 0]}]
  lappend offsets [list $low [get_full_name $pin]] [list $high [get_full_name $pin]]
  puts [format "INFO %-28s %s at %.3f ns, %d capture registers at %.3f to %.3f ns, offset %+.3f to %+.3f ns" \
    "sram_leaf $corner" [get_full_name $pin] $arrival [llength $captures] \
    [lindex $captures 0 0] [lindex $captures end 0] $low $high]
}
if {[llength $offsets] > 0} {
  set offsets [lsort -real -index 0 $offsets]
  puts [format "INFO %-28s %+.3f to %+.3f ns over %d read ports, SRAM clock pin less capture register (lowest %s, highest %s)" \
    "sram_leaf_offset $corner" [lindex $offsets 0 0] [lindex $offsets end 0] $read_pins \
    [lindex $offsets 0 1] [lindex $offsets end 1]]
} else {
  verdict 0 sram_leaf_offset "no SRAM read port with capture registers"
}

#------------------------------------------------------------------------------
# East port registers
#------------------------------------------------------------------------------

set launch_pins  [register_clock_pins [get_fanin -to [get_ports {tag_data* tag_valid tag_last}] -startpoints_only -flat]]
set capture_pins [register_clock_pins [get_fanout -from [get_ports tag_ready] -endpoints_only -flat]]
set port_pins    [lsort -unique [concat $launch_pins $capture_pins]]
foreach {name pins} [list tag_launch $launch_pins tag_ready_capture $capture_pins] {
  set arrivals [sorted_arrivals $pins]
  if {[llength $arrivals] == 0} {
    verdict 0 $name "no registers found"
    continue
  }
  puts [format "INFO %-28s %d registers, %.3f to %.3f ns (latest %s)" "$name $corner" \
    [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals end 1]]
}

# Hold of the pixel inputs at the 0 ns minimum input delay was repaired
# against the released tree, so a later clock at these registers eats into
# it. WEST_PORT_LIMIT, when given, is the latest arrival of the level that
# the tree must not pass.
set west_pins [register_clock_pins [get_fanout -from [get_ports {pixel_*}] -endpoints_only -flat]]
set west [sorted_arrivals $west_pins]
if {[llength $west] == 0} {
  verdict 0 west_port_insertion "no registers found"
} else {
  lassign [lindex $west end] latest latest_pin
  set registers [format "%d registers, %.3f to %.3f ns, latest %s" [llength $west] [lindex $west 0 0] $latest $latest_pin]
  if {[info exists ::env(WEST_PORT_LIMIT)]} {
    verdict [expr {$latest <= $::env(WEST_PORT_LIMIT) + 1e-4}] west_port_insertion \
      [format "%.3f ns at most %.3f, %s" $latest $::env(WEST_PORT_LIMIT) $registers]
  } else {
    puts [format "INFO %-28s %.3f ns, %s" "west_port_insertion $corner" $latest $registers]
  }
}

# The arrivals hold the constraints' late derate. Timing the same pins again
# without it shows that it was applied, to avoid judging a plain arrival.
set late_derate 1.05
set derated [sorted_arrivals $port_pins]
unset_timing_derate
set plain [sorted_arrivals $port_pins]
if {[llength $derated] == 0 || [llength $plain] == 0} {
  verdict 0 tag_port_insertion "no arrivals at the east port registers"
} else {
  lassign [lindex $derated end] latest latest_pin
  set without [lindex $plain end 0]
  set factor [expr {$latest / $without}]
  set registers [format "%d registers, latest %s" [llength $derated] $latest_pin]
  if {[info exists ::env(PORT_INSERTION_LIMIT)]} {
    set limit $::env(PORT_INSERTION_LIMIT)
    verdict [expr {abs($factor - $late_derate) < 0.001 && $latest <= $limit}] tag_port_insertion \
      [format "%.3f ns at most %s, late derate %.3f in it, %.2f expected (%.3f ns without), %s" \
        $latest $limit $factor $late_derate $without $registers]
  } else {
    puts [format "INFO %-28s %.3f ns, late derate %.3f in it (%.3f ns without), %s" "tag_port_insertion $corner" \
      $latest $factor $without $registers]
  }
}

puts "clock_report $corner: $failures failed"
exit [expr {$failures > 0}]
