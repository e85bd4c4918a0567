#==============================================================================
# period_paths.tcl : endpoints of a routed layout below a slack bound, by class
#==============================================================================

# Environment: DEF, SPEF, BOUND, THREADS, and CORE_PERIOD_NS for the period

source [file join [file dirname [info script]] .. flow kit.tcl]
set_thread_count $::env(THREADS)

read_kit_lefs
read_corner slow
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set bound $::env(BOUND)
puts [format "period_paths: core_clk %.3f ns, endpoints below %.3f ns of setup slack" \
  [get_property [get_clocks core_clk] period] $bound]

# Classes by the endpoint's register and, for the line-buffer reads, the
# startpoint at an SRAM output
proc path_class {start end} {
  if {[string match "*u_macro/*" $start] || [string match "*u_sums*/*" $start] || [string match "*u_height*/*" $start] || [string match "*u_swath*/*" $start]} {
    return sram_read
  }
  foreach {pattern class} {
    *.u_win.*    window_unit
    u_fit.*      fit_metric
    u_pred.*     predictor
    u_packet.*   packet
    *.u_acc.*    segment_acc
    *.u_line.*   line_buffer
    u_tag.*      tag
    tag_*        tag_port
  } {
    if {[string match $pattern $end]} {
      return $class
    }
  }
  return other
}

set counts [dict create]
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $bound] {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr counts $class
  lappend rows [list $slack $class $start $end]
}
puts [format "period_paths: %d endpoints below the bound" [llength $rows]]
foreach class [lsort [dict keys $counts]] {
  puts [format "class %-14s %5d" $class [dict get $counts $class]]
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "endpoint %8.3f %-14s %s <- %s" {*}[lrange $row 0 1] [lindex $row 3] [lindex $row 2]]
}
report_checks -path_delay max -group_path_count 4 -fields {slew cap fanout} -digits 3
