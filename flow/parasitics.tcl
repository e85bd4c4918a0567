#==============================================================================
# parasitics.tcl : extracted parasitics of a final layout at one corner
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)

read_kit_lefs
read_def $::env(DEF)

# Extraction, with the flow's rules and corner scaling
source [file join [file dirname [info script]] extract.tcl]
extract_corner $::env(CORNER) $::env(SPEF)
