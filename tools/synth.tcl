#==============================================================================
# synth.tcl : synthesis of focus_est at the slow corner
#==============================================================================

set out  $::env(SYNTH_DIR)
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set taps $::env(PREDICTOR_TAPS)

set_thread_count 8

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wire estimate falls back to the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Flip-flops are swapped for scan flip-flops after the floorplan. Each plain flip-flop of the kit has a
# scan twin (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1 and so on), latches have none, and the scan cells
# themselves are left to the swap. Pad cells never stand in for buffers.
set_dont_use -quiet {sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_IOPad*}

#------------------------------------------------------------------------------
# Registers
#------------------------------------------------------------------------------

# Every register of the RTL keeps its name and value, so that sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

read_rtl -top focus_est -parameter PREDICTOR_TAPS=$taps -ignore_assertions {*}$::env(RTL_FILES)
link_design

# The kit's clock gate stands in the clock_gate wrapper as u_cell. One whose enable synthesis can prove
# constant would otherwise be removed.
set clock_gates [get_cells -hierarchical *.u_cell]
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "sdc/func.sdc"}]

# Register clock gates of the kit's cell on banks of at least CLOCK_GATE_BITS bits
set gate_bits [expr {[info exists ::env(CLOCK_GATE_BITS)] ? $::env(CLOCK_GATE_BITS) : 0}]
# Registers named in CLOCK_GATE_EXCEPT, such as those behind a unit's own gate, keep their multiplexers
set gate_except [expr {[info exists ::env(CLOCK_GATE_EXCEPT)] ? $::env(CLOCK_GATE_EXCEPT) : ""}]
if {$gate_bits > 0 && [llength $gate_except]} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $gate_bits -except $gate_except
} elseif {$gate_bits > 0} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $gate_bits
}

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# Scan muxes (about 0.18 ns a path) and the 5% on-chip derate come after synthesis, so the aim keeps
# room for both
# A level may aim nearer the period (SYNTH_AIM) and give area more weight (SYNTH_GOAL area), which
# recovers area off the critical paths
set aim [expr {[info exists ::env(SYNTH_AIM)] ? $::env(SYNTH_AIM) : 0.97}]
set_layout_estimate -figures [list derate 0.05 aim $aim]

set goal [expr {[info exists ::env(SYNTH_GOAL)] ? [list -goal $::env(SYNTH_GOAL)] : {}}]
synthesize -effort high {*}$goal -stages $out/stages
if {$gate_bits > 0} {
  write_hints $out/hints
}

report_results                           > $out/results.txt
report_estimate -path_count 4            > $out/estimate.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 20             > $out/paths.txt
report_cell_usage -flat                  > $out/cell_usage.txt
report_self_check                        > $out/self_check.txt

#------------------------------------------------------------------------------
# Slack by unit
#------------------------------------------------------------------------------

# Worst setup slack of each instance that holds registers, by the wire estimate from the LEF and without
# the clears, whose trees are built in the layout
set clears [dict create]
foreach pin [all_registers -async_pins] {
  dict set clears [get_full_name $pin] 1
}
set slacks {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set slack [get_property $pin slack_max]
  if {$slack < 1e29 && ![dict exists $clears $name]} {
    lappend slacks [list $slack $name]
  }
}
set slacks [lsort -real -index 0 $slacks]

set worst [dict create]
set failing [dict create]
foreach entry $slacks {
  lassign $entry slack name
  set unit [expr {[regexp {^(.*)\.[^.]*$} $name -> path] ? $path : "ports"}]
  if {![dict exists $worst $unit]} {
    dict set worst $unit $slack
    dict set failing $unit 0
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}

set channel [open $out/slack_by_unit.txt w]
puts $channel [format "%-28s %10s %8s" unit worst_ns failing]
foreach unit [lsort [dict keys $worst]] {
  puts $channel [format "%-28s %10.3f %8d" $unit [dict get $worst $unit] [dict get $failing $unit]]
}
puts $channel ""
puts $channel [format "%-10s %s" slack_ns endpoint]
foreach entry [lrange $slacks 0 19] {
  puts $channel [format "%-10.3f %s" {*}$entry]
}
close $channel

write_netlist $out/focus_est.v
