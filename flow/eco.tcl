#==============================================================================
# eco.tcl : timing and load repair on the routed database
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/route.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routed parasitics
# The repairs work on the layout's own extraction at each corner, the one
# that the clock check reads. Nets that a repair changes fall back to
# estimates until they are routed and extracted again.
foreach corner {slow fast} {
  read_spef -corner $corner $results/route_$corner.spef
}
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
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.1 {*}$setup_repair_options
repair_timing -hold -hold_margin 0.1
detailed_placement

# Nets of new or resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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
puts "eco nets rerouted: [dict size $touched]"
global_route -end_incremental

detailed_route -output_drc $results/eco_drc.rpt -verbose 0
check_antennas -report_file $results/eco_antennas.rpt

write_db  $results/eco.odb
write_def $results/eco.def
