#==============================================================================
# rev12_mean.sdc : port delays counted from revision 1.2's clock arrival
#==============================================================================

# Read after base_mean.sdc, whose procedures it reuses. The next stepping's
# chip is balanced to the released revision 1.2's mean clock arrival
# (integration notes, clock arrival of revision 1.2), so once the tree is
# built every port delay of the two clocks moves by the level's own mean less
# that one where that is the worse case, over the corners loaded: input hold
# and output setup from the earlier of the two means, input setup and output
# hold from the later.
set base_mean_arrival {
  core_clk   {slow 1.711 typical 1.113 fast 0.754}
  motion_clk {slow 0.583 typical 0.382 fast 0.264}
}
