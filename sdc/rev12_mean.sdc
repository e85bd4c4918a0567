#==============================================================================
# rev12_mean.sdc : port delays counted from revision 1.2's clock arrival
#==============================================================================

# Read after base_mean.sdc, whose procedures it reuses. The next stepping's
# chip is balanced to the released revision 1.2's mean clock arrival
# (integration notes, clock arrival of revision 1.2), so once the tree is
# built every port delay of the two clocks moves by the level's own mean less
# that one where that is the worse case, over the corners loaded: input hold
# and output setup from the earlier of the two means, input setup and output
# hold from the later.
set base_mean_arrival {
  core_clk   {slow 1.711 typical 1.113 fast 0.754}
  motion_clk {slow 0.583 typical 0.382 fast 0.264}
}

# Hold binds at the fast corner and setup at the slow one, so where both are
# loaded a -min delay moves by the fast corner's offset and a -max delay by
# the slow corner's, each with the own mean's 0 among them. Taken over both
# corners, the slow corner's larger offset held every input 0.2 ns longer at
# fast than either mean asks, which took that much setup from them at slow.
# The port check reads every corner from both means.
proc base_mean_corner_offset {clock corner} {
  global base_mean_arrival
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  if {![info exists ::base_mean_corner_offsets($clock,$corner)]} {
    if {![dict exists $base_mean_arrival $clock $corner]} {
      error "base_mean_corner_offset: no arrival of $clock at corner $corner"
    }
    set offset [expr {[mean_clock_arrival $clock $corner] - [dict get $base_mean_arrival $clock $corner]}]
    puts [format "revision 1.2 mean: %s %s offset %+.3f ns" $clock $corner $offset]
    set ::base_mean_corner_offsets($clock,$corner) $offset
  }
  return $::base_mean_corner_offsets($clock,$corner)
}
unset -nocomplain base_mean_corner_offsets

proc base_mean_delay {command sign args} {
  set at [lsearch -exact $args -clock]
  if {$at >= 0 && [dict exists $::base_mean_arrival [lindex $args $at+1]]} {
    set clock [lindex $args $at+1]
    if {"-max" in $args} {
      set check max
      set corner slow
    } elseif {"-min" in $args} {
      set check min
      set corner fast
    } else {
      error "base_mean_delay: $command without -max or -min"
    }
    set corners [expr {$corner in $::flow_corners ? [list $corner] : $::flow_corners}]
    set offsets [list 0.0]
    foreach name $corners {
      lappend offsets [base_mean_corner_offset $clock $name]
    }
    set lowest [tcl::mathfunc::min {*}$offsets]
    set highest [tcl::mathfunc::max {*}$offsets]
    if {$check eq "max"} {
      set offset [expr {$sign > 0 ? $highest : $lowest}]
    } else {
      set offset [expr {$sign > 0 ? $lowest : $highest}]
    }
    set index [expr {[llength $args] - 2}]
    lset args $index [expr {[lindex $args $index] + $sign * $offset}]
  }
  uplevel 1 [list $command {*}$args]
}
