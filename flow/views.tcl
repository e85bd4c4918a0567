#==============================================================================
# views.tcl : timing model of a final layout at one corner
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
read_kit_lefs
read_corner [dict get {slow slow typ typical fast fast} $corner]
read_def $::env(DEF)

# The view SDC has no driving cells. A driver on the clock port would be
# counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)

#------------------------------------------------------------------------------
# Reference figures of the flat layout
#------------------------------------------------------------------------------

# The model check times the same ports through the model. Both sides count
# from zero port delays without uncertainty, so that only the arcs differ.
set figure_ports {
  func  {outputs {tag_data*} inputs {pixel_data*}}
  shift {outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
         inputs  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}}
}
set mode    $::env(MODE)
set outputs [dict get $figure_ports $mode outputs]
set inputs  [dict get $figure_ports $mode inputs]
set period  [get_property [get_clocks core_clk] period]

set_clock_uncertainty 0 [get_clocks core_clk]
set_output_delay 0 -clock core_clk [get_ports $outputs]
set_input_delay  0 -clock core_clk [get_ports $inputs]

# A path end is freed by the next search, so each figure is read at once
proc worst {args} {
  set path_end [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  return [list [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end slack]]]
}

set late  [lindex [worst -to [get_ports $outputs] -path_delay max] 0]
set early [lindex [worst -to [get_ports $outputs] -path_delay min] 0]
set setup [expr {$period - [lindex [worst -from [get_ports $inputs] -path_delay max] 1]}]

set channel [open $::env(FIGURES) w]
puts $channel [list mode $mode corner $corner period $period outputs $outputs inputs $inputs \
  output_late $late output_early $early setup $setup]
close $channel
puts [format "flat %s %s: clock-to-output late %.3f early %.3f ns, setup %.3f ns" $mode $corner $late $early $setup]
