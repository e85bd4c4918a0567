#==============================================================================
# cts.tcl : clock trees, SRAM clock leaves and repair
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/place_detail.odb
read_corners
read_sdc $::env(SDC)
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
set block [ord::get_db_block]

# The spare flip-flops are sinks of core_clk, and the tree builder stops on a
# dont_touch sink, so they are free while the tree is built
hold_spares 0

# SRAM clock pins held aside
# The tree builder puts macro clock pins on a shallow tree of their own,
# which clocked the SRAMs a nanosecond before the flops. They are taken off
# the clock nets here and hung on leaves of the register tree afterwards.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend held $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Register trees
# Leaves and every level above them drive at most eight pins, the kit's
# fanout limit, which binds clock nets too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -balance_levels

# SRAM clock leaves
# Each SRAM clock pin gets a leaf buffer of its own at the pin, driven from
# the nearest net of its own clock that feeds leaf buffers, so that it sits
# at the depth of the flops around it.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [tree_leaves [[$inst findITerm X] getNet]]
      lappend leaves {*}[expr {[llength $below] ? $below : [list $inst]}]
    }
  }
  return $leaves
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
foreach {iterm net} $held {
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set best [list $net {}]
  foreach leaf [tree_leaves $net] {
    set parent [[$leaf findITerm A] getNet]
    set loads [llength [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    if {$loads >= 8} continue
    set driver [lindex [lmap pin [$parent getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    lassign [centre_of [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[lindex $best 1] eq {} || $distance < [lindex $best 1]} {
      set best [list $parent $distance]
    }
  }
  set name sram_clock_[incr count]
  set leaf_net [odb::dbNet_create $block $name]
  set leaf [odb::dbInst_create $block $leaf_master ${name}_buffer]
  [$leaf findITerm A] connect [lindex $best 0]
  [$leaf findITerm X] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation $pin_x [expr {$pin_y + ([[$iterm getInst] getOrient] eq "R0" ? -[dbu 8.0] : [dbu 4.0])}]
  $leaf setPlacementStatus PLACED
  $leaf setSourceType TIMING
  $leaf_net setSigType CLOCK
}
puts "sram clock leaves: $count"
detailed_placement
hold_spares

# Repair against the built tree
# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 {*}$setup_repair_options
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
