#==============================================================================
# eco_report.tcl : extracted slack of the repaired layout by mode and corner
#==============================================================================
#
# One corner a session, as sign-off times it: setup at slow, hold at fast.

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set corner $::env(CORNER)

read_db $results/eco.odb
read_corner $corner
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $results/eco_$corner.spef

if {$corner eq "slow"} {
  report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3
  report_tns
  puts [format "eco_slack %-6s setup_slow %.3f" $::env(MODE) [worst_slack -max]]
} else {
  report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3
  puts [format "eco_slack %-6s hold_fast %.3f" $::env(MODE) [worst_slack -min]]
}
