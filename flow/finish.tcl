#==============================================================================
# finish.tcl : fill cells, final checks and hand-off views
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/eco.odb

# Fill cells in the sites left free; the decap cells were placed before the
# detailed route (flow/route.tcl), which wired around them
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $results/final_antennas.rpt

write_verilog $results/final.v
write_db  $results/final.odb
write_def $results/final.def
