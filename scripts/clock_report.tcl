#==============================================================================
# clock_report.tcl : clock insertion, skew and slew at one corner
#==============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow kit.tcl]
set corner $::env(CORNER)
set mode   [file rootname [file tail $::env(MODE_SDC)]]

set insertion_limit 3.0
set skew_limit      0.6
set sram_clock_pins 18
set gate_masters    {sg13g2_slgcp_1}

read_kit_lefs
read_corner $corner
read_def $::env(DEF)

# Extraction, with the flow's rules and corner scaling
# A run with SLEW_ONLY (the shift mode) times the tree's slews alone, on the
# parasitics that the function mode's run of the same corner extracted.
if {![info exists ::env(SLEW_ONLY)]} {
  source [file join $script_dir .. flow extract.tcl]
  extract_corner $corner $::env(SPEF)
}
read_spef $::env(SPEF)

read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc verdict {ok name detail} {
  global failures corner
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] "$name $corner" $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures corner mode
  puts "clock_report $corner $mode: $failures failed"
  exit [expr {$failures > 0}]
}

#------------------------------------------------------------------------------
# Clock slew at every tree pin
#------------------------------------------------------------------------------

# Typical holds sign-off's limit, the other corners the bound scaled from it
# by the kit's output slew tables
if {[catch {exec python3 [file join $script_dir clock_slew_bound.py]} bounds]
    || ![regexp -line "^bound $corner (\\d+) ps(.*)\$" $bounds -> slew_limit derivation]} {
  verdict 0 clock_slew_limit "no bound for $corner: $bounds"
  finish
}
puts [format "INFO %-28s %d ps%s" "clock_slew_limit $corner" $slew_limit $derivation]

# The low-power revision holds every pin of its tree to the bound. The
# released levels were signed off with their clock pins within it, and their
# trees stay as released, so their inner pins are reported.
set tree_slew [expr {[info exists ::env(TREE_SLEW)] ? $::env(TREE_SLEW) : "sinks"}]
if {$tree_slew ni {all sinks}} {
  verdict 0 clock_slew_scope "TREE_SLEW is $tree_slew, not all or sinks"
}

proc worst_slew {pin} {
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {![string is double -strict $slew]} {
      return ""
    }
    lappend slews [expr {1000.0 * $slew}]
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Worst slew, its pin, the pins above the limit and those without a slew
proc slew_figures {pins limit} {
  set worst 0.0
  set worst_pin ""
  set above 0
  set unknown 0
  foreach pin $pins {
    set slew [worst_slew $pin]
    if {$slew eq ""} {
      incr unknown
      continue
    }
    if {$slew > $limit} {
      incr above
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $above $unknown]
}

set clock_pin_names {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_names [get_full_name $pin] 1
}

# The tree is traced from the clock port through buffers, inverters and
# clock gates down to the register and SRAM clock pins
foreach clock {core_clk motion_clk} {
  set nets [get_nets -quiet $clock]
  if {[llength $nets] == 0} {
    verdict 0 ${clock}_slew "$mode no net $clock"
    continue
  }
  set tree_pins {}
  set sink_pins {}
  set counts {buffers 0 gates 0 sinks 0 others 0}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        dict incr counts buffers
        lappend tree_pins $pin
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[get_property $master name] in $gate_masters && [get_property $pin lib_pin_name] eq "CLK"} {
        dict incr counts gates
        lappend tree_pins $pin
        set outputs [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
      } elseif {[dict exists $clock_pin_names [get_full_name $pin]]} {
        dict incr counts sinks
        lappend sink_pins $pin
        continue
      } else {
        dict incr counts others
        lappend tree_pins $pin
        continue
      }
      lappend tree_pins {*}$outputs
      lappend nets {*}[get_nets -of_objects $outputs]
    }
  }

  set expected [llength [all_registers -clock_pins -rise_clock $clock]]
  puts [format "INFO %-28s %s %d buffers, %d clock gates, %d of %d register and SRAM clock pins, %d other loads" \
    "${clock}_tree $corner" $mode [dict get $counts buffers] [dict get $counts gates] [dict get $counts sinks] \
    $expected [dict get $counts others]]
  if {[dict get $counts sinks] != $expected} {
    verdict 0 ${clock}_tree "$mode [expr {$expected - [dict get $counts sinks]}] register or SRAM clock pins off the traced tree"
  }

  lassign [slew_figures [concat $tree_pins $sink_pins] $slew_limit] worst worst_pin above unknown
  lassign [slew_figures $sink_pins $slew_limit] worst_sink worst_sink_pin sinks_above
  set detail [format "%s %.1f ps at most %d at %s, %d of %d pins above, %d of them clock pins, which reach %.1f ps (%s)" \
    $mode $worst $slew_limit $worst_pin $above [expr {[llength $tree_pins] + [llength $sink_pins]}] \
    $sinks_above $worst_sink $worst_sink_pin]
  if {$unknown > 0} {
    append detail ", $unknown pins without slew"
  }
  if {$tree_slew eq "all"} {
    verdict [expr {$above == 0 && $unknown == 0}] ${clock}_slew $detail
  } else {
    verdict [expr {$sinks_above == 0 && $unknown == 0}] ${clock}_slew "$detail, clock pins judged"
  }
}

if {[info exists ::env(SLEW_ONLY)]} {
  finish
}

#------------------------------------------------------------------------------
# Arrivals at the register and SRAM clock pins
#------------------------------------------------------------------------------

# Levels other than the base get the base's report of the same corner in
# BASE_CLOCK_LOG, and show their figures beside its own
set base_lines {}
set beside_base [info exists ::env(BASE_CLOCK_LOG)]
if {$beside_base} {
  if {[catch {open $::env(BASE_CLOCK_LOG)} channel]} {
    verdict 0 base_report "cannot read $::env(BASE_CLOCK_LOG)"
    set beside_base 0
  } else {
    set base_lines [split [read $channel] \n]
    close $channel
  }
}

# The base's figures of one line, or nothing when it is missing or unparsed
proc base_figures {name pattern} {
  global base_lines corner
  set lines [lsearch -all -inline -regexp $base_lines "^(PASS|FAIL|INFO) $name $corner "]
  if {[llength $lines] != 1} {
    verdict 0 ${name}_base "[llength $lines] lines of the base at $corner"
    return {}
  }
  set figures [lrange [regexp -inline $pattern [lindex $lines 0]] 1 end]
  if {[llength $figures] == 0} {
    verdict 0 ${name}_base "unparsed: [lindex $lines 0]"
  }
  return $figures
}

set leading_figure {^\S+ \S+ \S+\s+([0-9.]+) ns}

foreach clock {core_clk motion_clk} {
  set arrivals {}
  set macro_pins 0
  set total 0.0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      verdict 0 "${clock}_arrival" "no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    set total [expr {$total + $arrival}]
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

  set mean [expr {$total / [llength $arrivals]}]
  set figure [format "%.3f ns over %d clock pins" $mean [llength $arrivals]]
  if {$beside_base} {
    lassign [base_figures ${clock}_mean $leading_figure] base
    if {$base ne ""} {
      append figure [format ", base %.3f ns (%+.3f)" $base [expr {$mean - $base}]]
    }
  }
  puts [format "INFO %-28s %s" "${clock}_mean $corner" $figure]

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
# against the released tree, so a later clock at these registers eats into it
set west_pins [register_clock_pins [get_fanout -from [get_ports {pixel_*}] -endpoints_only -flat]]
set west [sorted_arrivals $west_pins]
if {[llength $west] == 0} {
  verdict 0 west_port_insertion "no registers found"
} else {
  lassign [lindex $west end] latest latest_pin
  set figure [format "%.3f ns, %d registers, %.3f to %.3f ns, latest %s" $latest [llength $west] \
    [lindex $west 0 0] $latest $latest_pin]
  if {$beside_base} {
    lassign [base_figures west_port_insertion {, \d+ registers, ([0-9.]+) to ([0-9.]+) ns}] base_earliest base_latest
    if {$base_latest ne ""} {
      append figure [format ", base %.3f to %.3f ns" $base_earliest $base_latest]
    }
  }
  puts [format "INFO %-28s %s" "west_port_insertion $corner" $figure]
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
  if {$beside_base} {
    lassign [base_figures tag_port_insertion $leading_figure] base
    if {$base ne ""} {
      append registers [format ", base %.3f ns" $base]
    }
  }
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

finish
