#==============================================================================
# check_models.tcl : timing models read back with the netlist's ports
#==============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corners {slow typ fast}
set failures 0

# Limits against the flat layout's figures
set output_tolerance 0.02
set setup_tolerance  0.02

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

# Models and the flat figures
# The function models keep the names of the first hand-off, without the mode.
proc model_name {corner} {
  global level mode
  return [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
}

define_corners {*}$corners
set flat {}
foreach corner $corners {
  set path $::env(WORK)/${level}_${mode}_${corner}_flat.txt
  if {[catch {open $path} channel]} {
    verdict flat_$corner 0 $channel
    continue
  }
  dict set flat $corner [read $channel]
  close $channel
  read_liberty -corner $corner $::env(VIEWS)/[model_name $corner].lib
}
if {[dict size $flat] != [llength $corners]} {
  puts "check_models $mode: $failures failed"
  exit 1
}

# Both modes hold these by case analysis, so no arc starts at them
set held_ports {scan_en test_mode}
set arc_counts {}

foreach corner $corners {
  set cell [get_lib_cells [model_name $corner]/focus_est]
  if {$cell eq ""} {
    verdict model_$corner 0 "[model_name $corner] has no cell focus_est"
    continue
  }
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
    set pin [get_lib_pins -quiet [model_name $corner]/focus_est/$port]
    if {$pin eq "" || [get_property $pin direction] ne $direction} {
      lappend missing $port
    } elseif {![dict exists $arcs $port] && $port ni $held_ports} {
      lappend without_arcs $port
    }
  }
  verdict ports_$corner [expr {[llength $missing] == 0}] \
    "[dict size $ports] ports, missing or wrong direction: [llength $missing] $missing"
  dict set arc_counts $corner [llength [$cell timing_arc_sets]]
  verdict arcs_$corner [expr {[llength $without_arcs] == 0}] \
    "[llength [$cell timing_arc_sets]] arc sets, ports without arcs: [llength $without_arcs] $without_arcs"
}

verdict arc_count [expr {[llength [lsort -unique [dict values $arc_counts]]] == 1}] \
  "arc sets by corner: $arc_counts"

# One instance of the model
set wrapper $::env(WORK)/${level}_${mode}_check.v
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
# is propagated. The outputs carry the load of the mode SDC.
set figures [dict get $flat slow]
set outputs [get_ports [dict get $figures outputs]]
set inputs  [get_ports [dict get $figures inputs]]
create_clock -name core_clk -period [dict get $figures period] [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 0.020 $outputs
set_output_delay 0.0 -clock core_clk $outputs
set_input_delay  0.0 -clock core_clk $inputs

# The models hold the block's delays without derates, and its checks with
# them, as a top that applies the same derates expects. The check applies
# the derates of the view SDC, so that it sees what the top sees.
set channel [open $::env(WORK)/${level}_view_${mode}.sdc]
foreach line [split [read $channel] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $channel

# Figures by corner
# A path end is freed by the next search, so each figure is read at once.
proc worst {corner args} {
  set path_end [lindex [find_timing_paths -scenes $corner {*}$args -sort_by_slack] 0]
  if {$path_end eq ""} {
    return {}
  }
  return [list [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end slack]]]
}

proc compare {name model flat tolerance} {
  if {$model eq ""} {
    verdict $name 0 "no path through the model"
    return
  }
  verdict $name [expr {abs($model - $flat) <= $tolerance}] \
    [format "model %.3f ns, flat layout %.3f ns, difference %+.3f, at most %.3f" $model $flat [expr {$model - $flat}] $tolerance]
}

set latest {}
foreach corner $corners {
  set figures [dict get $flat $corner]
  set late  [lindex [worst $corner -to $outputs -path_delay max] 0]
  set early [lindex [worst $corner -to $outputs -path_delay min] 0]
  set slack [lindex [worst $corner -from $inputs -path_delay max] 1]
  set setup [expr {$slack eq "" ? "" : [dict get $figures period] - $slack}]
  dict set latest $corner $late
  if {$late ne "" && $early ne ""} {
    puts [format "clock_to_output %-4s %s late %.3f ns early %.3f ns" $corner [lindex [dict get $figures outputs] 0] $late $early]
  }
  compare late_$corner   $late  [dict get $figures output_late]  $output_tolerance
  compare early_$corner  $early [dict get $figures output_early] $output_tolerance
  compare setup_$corner  $setup [dict get $figures setup]       $setup_tolerance
}
verdict corner_order [expr {[dict get $latest fast] ne "" && [dict get $latest fast] < [dict get $latest typ] && [dict get $latest typ] < [dict get $latest slow]}] \
  "clock-to-output falls from slow to typ to fast"

puts "check_models $mode: $failures failed"
if {$failures} {
  exit 1
}
