#==============================================================================
# report.tcl : utilization, densities and timing of a placed stage
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set stage $::env(STAGE)

read_db $results/$stage.odb
read_corner slow
read_sdc $::env(MODE_SDC)
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Area
set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[$master findMTerm SCD] ne "NULL"} {
    incr flop_count
  }
}
set free_area [outline_value $results/outline.csv free_area]
set densities [region_densities [dbu [outline_value $results/outline.csv column_east]]]

# Timing at the slow corner
# Before the detailed placement the netlist is still unbuffered, and its high
# fanout nets would hide every other path: it is repaired here, not saved.
estimate_parasitics -placement
if {$stage eq "place_global"} {
  repair_design
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

puts "stage            $stage"
puts [format "cells            %d (%d scan flops)" $cell_count $flop_count]
puts [format "cell_area_um2    %.0f" $cell_area]
puts [format "utilization_pct  %.2f" [expr {100.0 * $cell_area / $free_area}]]
puts [format "west_density_pct %.2f" [dict get $densities west]]
puts [format "east_density_pct %.2f" [dict get $densities east]]
puts [format "setup_wns_ns     %.3f" $setup_wns]
puts [format "setup_tns_ns     %.3f" $setup_tns]
puts [format "hold_wns_ns      %.3f" $hold_wns]

# Congestion
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $results/${stage}_congestion.rpt
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
