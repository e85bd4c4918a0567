#==============================================================================
# place_detail.tcl : design repair and legal placement
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/spares.odb
read_corner slow
read_sdc $::env(SDC)
level_repair_settings
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock gates come from the RTL only, and the fill cells wait for routing
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*}
hold_spares

# SRAM read cells at their pins
# An SRAM's read data arrives late in the cycle (5.4 ns after the clock at the
# slow corner), but the placer pulled whole words of read logic to the select
# nets that all their bits share and to their consumers, up to 600 um from
# the pins. The cells from each output pin up to the first register, where
# each drives a single load, are therefore put beside the pin, in the rows
# past the keep-out, before legalization.
set block [ord::get_db_block]
set read_reach [dbu 60.0]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - [dbu [expr {2 * $row_height}]]}]
    } else {
      set y [expr {[$macro_box yMax] + [dbu $row_height]}]
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} break
      set cell [[lindex $loads 0] getInst]
      if {[[$cell getMaster] isBlock] || [$cell isFixed]} break
      set box [$cell getBBox]
      if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $read_reach} {
        $cell setLocation $x $y
        incr moved
      }
      set output [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $output] != 1 || [[$cell getMaster] isSequential]} break
      set net [[lindex $output 0] getNet]
      if {$net eq "NULL"} break
    }
  }
}
puts "sram read cells moved to their pins: $moved"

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
