#==============================================================================
# lp.tcl : layout settings of the low-power revision
#==============================================================================

# Inferred clock gates
# Each is copied for every group of at most four of its flip-flops within
# 80 um, which one gate drives within the tree stage's slew bound
set gate_bank_reach  80.0
set gate_group_limit 4

# Tree slews
# The slow corner's bound is 210 ps (clock document). Routed slews came out
# up to 1.6 times the tree stage's estimate, so the estimate aims at 110 ps,
# and inferred gates farther than 120 um from their leaf buffer move nearer.
set gate_leaf_distance 120.0
set tree_slew_aim      0.11

# Port delays
# The constraints count the port delays from the base's mean arrival by the
# revision's own mean, which needs the stage's parasitics, so they are read
# again once the parasitics are there
proc level_parasitics_ready {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
