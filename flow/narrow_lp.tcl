#==============================================================================
# narrow_lp.tcl : layout settings of the next stepping in the narrowed outline
#==============================================================================

# The level takes the low-power revision's gate copies, tree slews and port
# constraints, which it reads again once each stage's parasitics are there
source [file join [file dirname [info script]] lp.tcl]

# Its own netlist, synthesized from the merged RTL, so its repairs may swap
# pins and its chains are stitched anew, as in the base outline
set setup_repair_options {}
set own_chains 1

# Clock tree
# The builder's own trunks left upper nets of 700 um and more on one
# sg13g2_buf_16, whose far loads read up to 313 ps at slow. No two cells of
# this level's tree stand more than 450 um apart, which the builder balances
# with the rest, and its trunks may take sg13g2_buf_16. At 400 um the
# insertion came within 0.1 ns of its 3.0 ns limit.
set tree_buffer_distance 450.0
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The few nets that still read over the aims once routed are split by the
# first ECO step. The tree's long nets read 0.74 of their slow slew at
# typical and 0.55 at fast, so 185 ps at slow keeps them 5% under the
# typical bound of 150 ps and under the other two.
set clock_eco_slew 0.185
