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
set signal_layer_names {Metal2 Metal3 Metal4 Metal5}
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

# Faults left
# Each changed net in a fault is routed again from fresh guides that keep
# off the fault's layer in the cells round it, since further calls on the
# same guides end on the same fault. A blockage there would count against
# the held wires.
proc faults {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(\s*([-\d.]+), ([-\d.]+)\s*\) - \(\s*([-\d.]+), ([-\d.]+)\s*\) on Layer (\S+)} $text] {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
    lappend found [list $nets $layer $x0 $y0 $x1 $y1 [string trim $type]]
  }
  if {[llength $found] != [violations $path]} {
    puts "metal_eco_route: unparsed fault in $path"
    exit 1
  }
  return $found
}

set fault_margin 2.0
for {set round 1} {$round <= 4 && $left > 0} {incr round} {
  set rerouted {}
  foreach fault [faults $results/route_drc.rpt] {
    lassign $fault nets layer_name x0 y0 x1 y1
    if {$layer_name in $signal_layer_names} {
      set_global_routing_region_adjustment \
        [list [expr {$x0 - $fault_margin}] [expr {$y0 - $fault_margin}] [expr {$x1 + $fault_margin}] [expr {$y1 + $fault_margin}]] \
        -layer $layer_name -adjustment 1.0
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted $net
        # An open end at a pin needs the lower layers for access
        if {[lindex $fault 6] eq "Open" && $net in $long_nets} {
          set_net_routing -layers Metal2-Metal5 $net
        }
      }
    }
  }
  global_route -start_incremental
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -verbose 0 -spread_off_track
  set left [violations $results/route_drc.rpt]
  set names {}
  foreach net [lsort -unique $rerouted] {
    lappend names [$net getName]
  }
  puts "metal_eco_route: fault round $round rerouted $names, $left violations left"
}

write_def $results/routed.def
