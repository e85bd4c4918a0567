#==============================================================================
# metal_eco_finish.tcl : changed design as database, netlist and checks
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_kit_lefs
read_def $results/change.def
check_placement -verbose
check_antennas -report_file $results/change_antennas.rpt

write_db $results/change.odb
write_verilog $results/change.v
