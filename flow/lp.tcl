#==============================================================================
# lp.tcl : layout settings of the low-power revision
#==============================================================================

# Inferred clock gates
# Each is copied for every group of its flip-flops within 80 um, and a gate
# whose flip-flops are clocked later than 2.1 ns by the tree stage's estimate
# drives them without the buffers that the tree builder put behind it
set gate_bank_reach    80.0
set gate_branch_latest 2.1

# West-port registers
# The base's latest is 1.832 ns at slow and 0.743 ns at fast once routed.
# Moved leaves ended about 0.05 ns later than the tree stage's estimate at
# slow, so the tree stage aims at 1.65 to 1.70 ns, and their leaf buffers
# are sized up to take a little off the fast corner.
set port_leaf_ports  {pixel_*}
set port_leaf_latest 1.70
set port_leaf_spread 0.05
set port_leaf_master sg13g2_buf_8
