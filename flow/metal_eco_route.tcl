#==============================================================================
# metal_eco_route.tcl : route the changed nets around held wires
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
# The router's own options come from the hook file that make names
# (eco_detailed_route: its antenna cure adds no cell)
source $::env(ROUTE_HOOKS)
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

# The change's nets that run further than upper_span um go on Metal4 and
# Metal5 and leave the lower layers, full in the west strip and at the ends
# of the SRAM rows, to their pins. Guided on Metal2 there, a 150 um branch
# found no free track in its guide and went round by the die's edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set upper_span 100.0
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $upper_span} {
    lappend long_nets $net
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers Metal4-Metal5 $long_nets
}
puts "metal_eco_route: [llength $long_nets] nets over $upper_span um on Metal4 and Metal5"
set signal_layer_names {Metal2 Metal3 Metal4 Metal5}
# The held wires take their own tracks, so the flow's adjustments, which keep
# room for wires not yet drawn, would only send the change's guides round
# the west strip on Metal2
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0.0
}

# The clock trunks run on Metal5 along the long edges of the SRAM rows, with
# short off-track jogs that the router's search does not keep clear of, so
# the change's guides keep edge_band um off those edges on Metal5
set edge_band 8.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $edge_band}]
    set x1 [expr {[$box xMax] / double($dbu) + $edge_band}]
    foreach edge [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] {
      set_global_routing_region_adjustment [list $x0 [expr {$edge - $edge_band}] $x1 [expr {$edge + $edge_band}]] \
        -layer Metal5 -adjustment 1.0
    }
  }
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
eco_detailed_route -output_drc $results/route_drc.rpt -verbose 0 -spread_off_track
set left [violations $results/route_drc.rpt]
for {set call 2} {$call <= 12 && $left > 0} {incr call} {
  eco_detailed_route -output_drc $results/route_drc.rpt -verbose 0 -spread_off_track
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

# The guides leave the fault's track for fault_run um each way along it, or
# the next guide runs on into the cell beside the fault
set fault_margin 2.0
set fault_run 50.0

# Guides kept off the cells round a fault beside a pin would shut the pin in
set terminal_margin 10.0
set open_margin 5.0
proc near_terminal {names x0 y0 x1 y1 {margin ""}} {
  global block dbu terminal_margin
  if {$margin eq ""} {
    set margin $terminal_margin
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      if {[$box xMin] / $dbu - $margin < $x1 && [$box xMax] / $dbu + $margin > $x0 &&
          [$box yMin] / $dbu - $margin < $y1 && [$box yMax] / $dbu + $margin > $y0} {
        return 1
      }
    }
  }
  return 0
}
for {set round 1} {$round <= 4 && $left > 0} {incr round} {
  set rerouted {}
  foreach fault [faults $results/route_drc.rpt] {
    lassign $fault nets layer_name x0 y0 x1 y1 type
    puts [format "metal_eco_route: fault %s on %s at (%.2f, %.2f) %s" $type $layer_name $x0 $y0 $nets]
    if {$layer_name in $signal_layer_names && ![near_terminal $nets $x0 $y0 $x1 $y1]} {
      if {$layer_name in {Metal2 Metal4}} {
        set region [list [expr {$x0 - $fault_margin}] [expr {$y0 - $fault_run}] [expr {$x1 + $fault_margin}] [expr {$y1 + $fault_run}]]
      } else {
        set region [list [expr {$x0 - $fault_run}] [expr {$y0 - $fault_margin}] [expr {$x1 + $fault_run}] [expr {$y1 + $fault_margin}]]
      }
      set_global_routing_region_adjustment $region -layer $layer_name -adjustment 1.0
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted $net
        # An open end at a pin needs the lower layers for access
        if {$type eq "Open" && $net in $long_nets} {
          set_net_routing -layers Metal2-Metal5 $net
        }
      }
    }
    # and the changed nets on the pins beside it, whose wires shut it in
    if {$type eq "Open"} {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [near_terminal [list [$net getName]] $x0 $y0 $x1 $y1 $open_margin]} {
          lappend rerouted $net
        }
      }
    }
  }
  # The incremental global route kept the old guides of nets whose wires
  # were destroyed, which the detailed router then left open, so every
  # changed net gets fresh guides
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  eco_detailed_route -output_drc $results/route_drc.rpt -verbose 0 -spread_off_track
  set left [violations $results/route_drc.rpt]
  set names {}
  foreach net [lsort -unique $rerouted] {
    lappend names [$net getName]
  }
  puts "metal_eco_route: fault round $round rerouted $names, $left violations left"
}

write_def $results/routed.def
