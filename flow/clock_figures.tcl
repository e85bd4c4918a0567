#==============================================================================
# clock_figures.tcl : clock insertion delay at one corner for integration
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

read_kit_lefs
read_corner [dict get {slow slow typ typical fast fast} $corner]
read_def $::env(DEF)
read_spef $::env(SPEF)

# The function mode's view SDC has no driver on the clock ports, so the
# figures count from an ideal edge at the port, as the timing models do.
# The derates are taken off, because the top applies its own.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Arrivals at the clock pins
foreach clock {core_clk motion_clk} {
  set arrivals {}
  set macro_pins 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      incr macro_pins
    }
  }
  if {[llength $arrivals] == 0} {
    error "$clock reaches no clock pin"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "insertion %-10s %-4s earliest %.3f latest %.3f mean %.3f ns, %d clock pins, %d on SRAMs" \
    $clock $corner [lindex $arrivals 0] [lindex $arrivals end] $mean [llength $arrivals] $macro_pins]
}
