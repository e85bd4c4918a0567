#==============================================================================
# place_global.tcl : timing-driven global placement
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/pdn.odb
read_corner slow
read_sdc $::env(SDC)
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint constrained, every register clocked once, no loops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
  error "the constraints leave paths untimed"
}

# The netlist stays as synthesized until the chains are stitched
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

report_densities [dbu [outline_value $results/outline.csv column_east]]

write_db  $results/place_global.odb
write_def $results/place_global.def
