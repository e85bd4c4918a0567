#==============================================================================
# metal_eco_route.tcl : route the changed nets around held wires
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

# Every other net's wires are special in the held design, so both routers
# take them as fixed. Routed in place, the global router counted no released
# wire as used and the detailed router rerouted their neighbours into 20,000
# shorts.
read_kit_lefs
read_def $results/held.def

source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $results/route_drc.rpt -verbose 0

write_def $results/routed.def
