#==============================================================================
# base_mean.sdc : port delays counted from the base's clock arrival
#==============================================================================

# The revision drops into the base's place, so its neighbours stay balanced
# to the base's mean clock arrival (integration notes, clock arrival table of
# release 1.1), while sign-off counts from the revision's own. Once the tree
# is built, every port delay of the two clocks moves by the revision's mean
# less the base's where that is the worse case, over the corners loaded, so
# that the flow's hold and setup repair see both. Before the tree the clocks
# are ideal and nothing moves.
set base_mean_arrival {
  core_clk   {slow 1.659 typical 1.048 fast 0.692}
  motion_clk {slow 0.413 typical 0.275 fast 0.188}
}
unset -nocomplain base_mean_offsets

# Lowest and highest offset of a clock over the loaded corners, which the
# flow's session names in flow_corners, with the own mean's 0 among them
proc base_mean_offset {clock} {
  global base_mean_arrival base_mean_offsets
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return {0.0 0.0}
  }
  if {![info exists base_mean_offsets($clock)]} {
    set offsets {}
    foreach corner $::flow_corners {
      if {![dict exists $base_mean_arrival $clock $corner]} {
        error "base_mean_offset: no base arrival of $clock at corner $corner"
      }
      set offset [expr {[mean_clock_arrival $clock $corner] - [dict get $base_mean_arrival $clock $corner]}]
      puts [format "base mean: %s %s offset %+.3f ns" $clock $corner $offset]
      lappend offsets $offset
    }
    set base_mean_offsets($clock) [list [tcl::mathfunc::min 0.0 {*}$offsets] [tcl::mathfunc::max 0.0 {*}$offsets]]
  }
  return $base_mean_offsets($clock)
}

# An input's data come that much earlier against the revision's registers and
# an output's are wanted that much earlier, so inputs subtract the offset and
# outputs add it. Every delay names -max or -min.
proc base_mean_delay {command sign args} {
  set at [lsearch -exact $args -clock]
  if {$at >= 0 && [dict exists $::base_mean_arrival [lindex $args $at+1]]} {
    lassign [base_mean_offset [lindex $args $at+1]] lowest highest
    if {"-max" in $args} {
      set offset [expr {$sign > 0 ? $highest : $lowest}]
    } elseif {"-min" in $args} {
      set offset [expr {$sign > 0 ? $lowest : $highest}]
    } else {
      error "base_mean_delay: $command without -max or -min"
    }
    set index [expr {[llength $args] - 2}]
    lset args $index [expr {[lindex $args $index] + $sign * $offset}]
  }
  uplevel 1 [list $command {*}$args]
}

if {[info commands base_mean_set_input_delay] eq ""} {
  rename set_input_delay base_mean_set_input_delay
  rename set_output_delay base_mean_set_output_delay
  proc set_input_delay {args} {
    uplevel 1 [list base_mean_delay base_mean_set_input_delay -1 {*}$args]
  }
  proc set_output_delay {args} {
    uplevel 1 [list base_mean_delay base_mean_set_output_delay 1 {*}$args]
  }
}
