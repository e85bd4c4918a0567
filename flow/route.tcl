#==============================================================================
# route.tcl : global and detailed routing on Metal1 to Metal5
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] decap.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
level_repair_settings
source $rc_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
hold_spares

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Room over the spare clusters
# The layers of spare_free_layers keep no global route capacity over each
# cluster's box, so that other nets are routed round it and a metal change
# finds the tracks over its spares free. The adjustment lasts for this
# session only, and the ECO routes see the whole layers.
if {[llength $spare_free_layers] > 0} {
  set cluster_boxes [dict create]
  foreach inst [spare_insts] {
    if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $cluster_boxes $cluster]} {
      lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
      dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Metal3 over a cluster is also barred to the detailed route by an
  # obstruction, which is taken out again before the database is written.
  # Metal2 keeps the pin access of the cluster's own tie nets.
  # A cluster that the spare stage laid out loose, beside an SRAM's corner
  # among other clusters, spreads over many rows, and keeping its box free
  # left the router shorts in the crowded channels, so only the compact
  # clusters of two rows keep their room.
  set spare_obstructions {}
  set loose 0
  dict for {cluster box} $cluster_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 > [dbu [expr {2.5 * $row_height}]]} {
      incr loose
      continue
    }
    foreach layer $spare_free_layers {
      set_global_routing_region_adjustment [lmap value $box {um $value}] -layer $layer -adjustment 1.0
      if {$layer ne "Metal3"} continue
      lassign $box x0 y0 x1 y1
      lappend spare_obstructions [odb::dbObstruction_create [ord::get_db_block] \
        [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
    }
  }
  puts "spare room: [expr {[dict size $cluster_boxes] - $loose}] cluster boxes kept free on [join $spare_free_layers {, }], $loose loose clusters left open"
}
global_route -congestion_report_file $results/route_congestion.rpt

# Antennas
# Diodes go in before the detailed route, which then wires them with the rest
repair_antennas -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Timing at global route
# Routed wires from the SRAM read pins came out over the macros' 64 fF limit
# while the placement estimate was under it, so capacitance keeps a margin
estimate_parasitics -global_routing
level_parasitics_ready
repair_design -cap_margin 25 -slew_margin 15
repair_timing -setup -setup_margin 0.05 {*}$setup_repair_options
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Decoupling cells, placed once the repairs are legal and wired around by the
# detailed route
place_decaps
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 0
check_antennas -report_file $results/route_antennas.rpt
if {[info exists spare_obstructions]} {
  foreach obstruction $spare_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db  $results/route.odb
write_def $results/route.def

# Extracted timing, after the database is written because extraction drops
# the router's patches
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_tns
report_worst_slack -min
