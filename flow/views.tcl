#==============================================================================
# views.tcl : timing model of a final layout at one corner
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
read_kit_lefs
read_corner [dict get {slow slow typ typical fast fast} $corner]
read_def $::env(DEF)

# The view SDC has no driving cells. A driver on the clock port would be
# counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)
