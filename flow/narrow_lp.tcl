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
