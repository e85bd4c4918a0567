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

# The change's long new nets run on Metal4 and Metal5 and leave the lower
# layers, full at the ends of the SRAM rows, to their pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set long_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 300.0} {
      lappend long_nets $net
    }
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers Metal4-Metal5 $long_nets
}
puts "metal_eco_route: [llength $long_nets] long nets on Metal4 and Metal5"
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
