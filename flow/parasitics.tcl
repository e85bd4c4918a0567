#==============================================================================
# parasitics.tcl : extracted parasitics of a final layout at one corner
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)

read_kit_lefs
read_def $::env(DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules

# Corner spread
# The platform's rules are nominal only. Capacitance is scaled 12% up at the
# slow corner and down at the fast one, the spread of the kit's other rule
# sets, as sign-off does.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale

write_spef $::env(SPEF)
