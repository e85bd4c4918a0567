#==============================================================================
# place_detail.tcl : design repair and legal placement
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/spares.odb
read_corner slow
read_sdc $::env(SDC)
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock gates come from the RTL only, and the fill cells wait for routing
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*}
hold_spares

# A buffer on every switching port, then slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Setup repair on estimated wires, so that the placed timing shows the
# logic's own paths rather than loads that no repair has split yet
repair_timing -setup {*}$setup_repair_options

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies joined to the block pins, and the stitched scan ports constrained
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
  error "the constraints leave paths untimed"
}

report_densities [dbu [outline_value $results/outline.csv column_east]]

write_verilog $results/place_detail.v
write_db  $results/place_detail.odb
write_def $results/place_detail.def
