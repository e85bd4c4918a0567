#==============================================================================
# check_models.tcl : timing models read back with the netlist's ports
#==============================================================================

set level   $::env(LEVEL)
set corners {slow typ fast}
set failures 0

proc verdict {name passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Ports of the netlist
set declarations {}
set port_names {}
set ports {}
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    lappend declarations $line
    lappend port_names $name
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel

# Models
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS)/${level}_$corner.lib
}

# Function mode holds these by case analysis, so no arc starts at them
set held_ports {scan_en test_mode}

foreach corner $corners {
  set cell [get_lib_cells ${level}_$corner/focus_est]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict incr arcs [$end name]
      }
    }
  }
  set missing {}
  set without_arcs {}
  dict for {port direction} $ports {
    set pin [get_lib_pins -quiet ${level}_$corner/focus_est/$port]
    if {$pin eq "" || [get_property $pin direction] ne $direction} {
      lappend missing $port
    } elseif {![dict exists $arcs $port] && $port ni $held_ports} {
      lappend without_arcs $port
    }
  }
  verdict ports_$corner [expr {[llength $missing] == 0}] \
    "[dict size $ports] ports, missing or wrong direction: [llength $missing] $missing"
  verdict arcs_$corner [expr {[llength $without_arcs] == 0}] \
    "[llength [$cell timing_arc_sets]] arc sets, ports without arcs: [llength $without_arcs] $without_arcs"
}

# One instance of the model
set wrapper $::env(WORK)/${level}_check.v
set channel [open $wrapper w]
puts $channel "module focus_est_check ([join $port_names {, }]);"
puts $channel [join $declarations \n]
set connections {}
foreach name $port_names {
  lappend connections ".$name\($name\)"
}
puts $channel "focus_est u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design focus_est_check

# With an ideal clock the timer takes the model's clock tree delay off each
# arc, and with several corners it takes the linked corner's, so the clock
# is propagated.
create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [get_ports {tag_data*}]
set_output_delay 0.0 -clock core_clk [get_ports {tag_data*}]

# Clock-to-output by corner
# A path end is freed by the next search, so its arrival is read at once.
proc arrival {corner side} {
  set path_end [lindex [find_timing_paths -scenes $corner -path_delay $side -to [get_ports {tag_data*}] -sort_by_slack] 0]
  return [sta::time_sta_ui [$path_end data_arrival_time]]
}

set latest {}
foreach corner $corners {
  set late_ns  [arrival $corner max]
  set early_ns [arrival $corner min]
  dict set latest $corner $late_ns
  puts [format "clock_to_output %-4s tag_data late %.3f ns early %.3f ns" $corner $late_ns $early_ns]
}
verdict corner_order [expr {[dict get $latest fast] < [dict get $latest typ] && [dict get $latest typ] < [dict get $latest slow]}] \
  "tag_data clock-to-output falls from slow to typ to fast"

puts "check_models: $failures failed"
if {$failures} {
  exit 1
}
