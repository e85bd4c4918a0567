#==============================================================================
# route.tcl : global and detailed routing on Metal1 to Metal5
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] decap.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
level_repair_settings
source $rc_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
hold_spares

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/route_congestion.rpt

# Antennas
# Diodes go in before the detailed route, which then wires them with the rest
repair_antennas -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Timing at global route
# Routed wires from the SRAM read pins came out over the macros' 64 fF limit
# while the placement estimate was under it, so capacitance keeps a margin
estimate_parasitics -global_routing
level_parasitics_ready
repair_design -cap_margin 25 -slew_margin 15
repair_timing -setup -setup_margin 0.05 {*}$setup_repair_options
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Decoupling cells, placed once the repairs are legal and wired around by the
# detailed route
place_decaps
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 0
check_antennas -report_file $results/route_antennas.rpt

write_db  $results/route.odb
write_def $results/route.def

# Extracted timing, after the database is written because extraction drops
# the router's patches
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_tns
report_worst_slack -min
