#==============================================================================
# eco.tcl : timing and load repair on the routed database
#==============================================================================
#
# Four steps, each on the layout's own extraction of the step before:
#
#   ECO_STEP=setup        route.odb            -> eco_setup.odb        loads and setup, slow corner
#   ECO_STEP=hold         eco_setup.odb        -> eco_hold.odb         hold, slow and fast corners
#   ECO_STEP=setup_again  eco_hold.odb         -> eco_setup_again.odb  loads and setup, slow corner
#   ECO_STEP=hold_again   eco_setup_again.odb  -> eco.odb              hold, slow and fast corners
#
# The hold steps load both corners, because a hold repair that saw only the
# fast corner put a 0.6 ns delay cell on a path with 0.46 ns of slow setup
# slack. With both corners loaded, the port budgets, which count from the
# mean clock arrival at the registers, take the slow arrival at the fast
# corner too, and hold at an input port reads up to 70 ps better than alone;
# the 0.1 ns hold margin covers that, and the slack is reported one corner a
# session (flow/eco_report.tcl), as sign-off times it. The second load
# repair sharpens the edges into the SRAMs and took 80 ps from hold into
# them, and the hold buffers took setup from paths whose nets they rerouted,
# so each repair runs twice. Each step repairs, legalizes the new cells in
# the holes that the decap cells left, and routes the changed nets again.

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set step $::env(ECO_STEP)
set corners [dict get {setup slow hold {slow fast} setup_again slow hold_again {slow fast}} $step]
set source_db [dict get {setup route hold eco_setup setup_again eco_hold hold_again eco_setup_again} $step]
set target_db [dict get {setup eco_setup hold eco_hold setup_again eco_setup_again hold_again eco} $step]

read_db $results/$source_db.odb
if {[llength $corners] > 1} {
  read_corners
} else {
  read_corner $corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
level_repair_settings
source $rc_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
hold_spares
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routed parasitics
# Nets that a repair changes fall back to estimates until they are routed
# and extracted again.
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $results/${source_db}_$corner.spef
  }
} else {
  read_spef $results/${source_db}_$corners.spef
}
level_parasitics_ready
report_worst_slack -max
report_tns
report_worst_slack -min

# Repairs
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {[llength $corners] > 1} {
  repair_timing -hold -hold_margin 0.1
} else {
  repair_design -cap_margin 15 -slew_margin 10
  # The setup slack is also the block's allowance for supply droop below the
  # slow corner (floorplan document, section 9.1), so the repair aims higher
  # than the flow's other stages
  repair_timing -setup -setup_margin 0.3 {*}$setup_repair_options
}
detailed_placement

# Nets of new or resized cells lose their wires and are routed again
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr added [expr {![dict exists $before $name]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $step: cells added $added, nets rerouted [dict size $touched]"
global_route -end_incremental

detailed_route -output_drc $results/${target_db}_drc.rpt -verbose 0
check_antennas -report_file $results/${target_db}_antennas.rpt

write_db  $results/$target_db.odb
write_def $results/$target_db.def
