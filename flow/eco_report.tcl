#==============================================================================
# eco_report.tcl : extracted slack of the repaired layout by mode
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/eco.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco_$corner.spef
}

# Setup at slow, hold at fast
report_checks -path_delay max -corner slow -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_tns
set setup [worst_slack -max -corner slow]
set hold  [worst_slack -min -corner fast]
puts [format "eco_slack %-6s setup_slow %.3f hold_fast %.3f" $::env(MODE) $setup $hold]
