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
# this level's tree stand more than 500 um apart, which the builder balances
# with the rest, its trunks may take sg13g2_buf_16, and no leaf's sinks
# span more than 60 um, so that no leaf reaches across an SRAM row.
set tree_buffer_distance  500.0
set tree_cluster_diameter 60.0
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A tree net that runs round the SRAM column's end to loads across a row
# gets a repeater halfway round where that way is longer than 600 um. At
# 450 um the repeaters took the insertion over 3.0 ns.
set tree_detour_limit 600.0

#------------------------------------------------------------------------------
# Spare plan
#------------------------------------------------------------------------------

# Each cluster holds two of every logic kind and two inverters of drive 4,
# which repeat a one-bit result over a long upper-layer wire without the
# buffer's second stage
lappend spare_kinds \
  inv_b     sg13g2_inv_2 \
  nand2_b   sg13g2_nand2_1 \
  nor2_b    sg13g2_nor2_1 \
  and2_b    sg13g2_and2_1 \
  or2_b     sg13g2_or2_1 \
  xor2_b    sg13g2_xor2_1 \
  mux2_b    sg13g2_mux2_1 \
  invbuf    sg13g2_inv_4 \
  invbuf_b  sg13g2_inv_4
set spare_pair_kinds {inv nand2 nor2 and2 or2 xor2 mux2 invbuf}

# Clusters within 30 um of every cell that a metal fix rewires: the logic
# that drives the packet decode registers, the read multiplexer's output
# registers and the predictor's update registers. Sites go within 14 um of
# each, and the tree stage holds them, so that legalization keeps the bound.
set spare_target_groups {
  decode {u_packet.decoded_* u_packet.config_write* u_packet.control_select* u_packet.id_select*}
  read   {u_packet.response_data*}
  update {u_pred.update_* u_pred.launch*}
}
set spare_target_reach      30.0
set spare_target_site_reach 14.0
set spare_channel_clusters  3

# Spare flip-flops on free-running core_clk leaves, four at least in each of
# the west strip, the east strip and the SRAM column
set spare_ungated_clocks {core_clk}
set spare_strip_flops    4

set spare_free_layers {Metal2 Metal3}
set spare_compact     1

#------------------------------------------------------------------------------
# Slow data nets
#------------------------------------------------------------------------------

# The worst read path of the packet unit ran from the predictor's
# tile_read_valid through the select of the read multiplexer, which a chain
# of sg13g2_buf_1 drove at 174 to 279 fF and up to 1.76 ns of slew at slow,
# and the worst plane path through a flip-flop and an a21oi at 1.2 and 1.0 ns.
# The library's limit lets such nets stand, so the ECO steps hold every data
# net of this level to 1.0 ns, and their design repair sizes the drivers up.
proc level_repair_settings {} {
  if {[info exists ::env(ECO_STEP)]} {
    set_max_transition 1.0 [current_design]
  }
}
