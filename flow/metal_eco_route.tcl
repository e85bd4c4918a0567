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
# A further call goes on from the wires of the last one, while the count of
# violations falls
proc violations {path} {
  set channel [open $path]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
detailed_route -output_drc $results/route_drc.rpt -verbose 0 -spread_off_track
set left [violations $results/route_drc.rpt]
for {set call 2} {$call <= 12 && $left > 0} {incr call} {
  detailed_route -output_drc $results/route_drc.rpt -verbose 0 -spread_off_track
  set before $left
  set left [violations $results/route_drc.rpt]
  puts "metal_eco_route: call $call leaves $left violations"
  if {$left >= $before} {
    break
  }
}

write_def $results/routed.def
