#==============================================================================
# gate_setup.sdc : placement margin of inferred register clock gates
#==============================================================================

# Until the tree is built the clocks are ideal, but on the tree an inferred
# gate leads its bank by the gate and one buffer level, about 0.4 ns at slow,
# so its enable is held to that much more than the clock's uncertainty
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_uncertainty -setup [expr {0.22 + 0.4}] [get_pins -hierarchical {clockgate*/CLK}]
}
