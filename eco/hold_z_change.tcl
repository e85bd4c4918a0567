#==============================================================================
# hold_z_change.tcl : gates of the CONTROL change on the narrowed netlist
#==============================================================================
#
# The change of eco/hold_z.patch, written as gates over the nets of the
# release 1.1 narrowed netlist, found by comparing the changed registers'
# next-state logic in the frozen and patched designs. The equivalence check
# proves the edited netlist equal to the patched RTL.
#
# Nothing joins the read decode of u_packet (address register to response
# register). The selects of CONTROL and of the ID are retimed into spare
# flip-flops loaded from the packet's address beside the writable-address
# decode, and the read terms enter the response register through its hold
# and load inputs, qualified by the read load, where the slack is.
#
# Each gate: name, group, spare kinds, inputs by pin. An input is a net of
# the frozen netlist, a gate's or new flip-flop's output (@name) or "tie"
# (left on the spare's tie-low net). The output is a new net eco_NAME whose
# loads are the pins listed under move, or, with insert, an existing net
# whose driver moves onto a new net that feeds the gate's pin named first.

# Spares whose pins the released wires shut in: the router found no access
# point for these outputs (DRT-0073) when they were first chosen
set blocked_spares {spare_c25_and2 spare_c05_or2 spare_c07_and2 spare_c15_buf_b spare_c06_mux2}

# Groups
# A group's gates take the spares nearest its anchor: the mean place of the
# cells that it joins, a new flip-flop (flop), or the west end of the channel
# that holds another group (mouth), where repeaters of one-bit nets sit.
set change_groups {
  select        {cells {fanout26096 _73236_ _42885_}}
  write         {cells {{u_packet.config_write$_DFF_PP0_} {u_packet.decoded_data\[0\]$_DFFE_PP_}}}
  west          {cells {{u_packet.config_write$_DFF_PP0_}}}
  middle        {cells {_38628_}}
  read          {cells {_38966_ _38967_ _39274_ _39275_}}
  qualify       {cells {rebuffer31344}}
  predictor     {cells {_37595_}}
  writable      {cells {fanout26096 _73236_}}
  at_control    {flop control_select}
  at_id         {flop id_select}
  at_hold       {flop hold_z}
  mouth_middle  {mouth middle}
  mouth_read    {mouth predictor}
}

# New flip-flops, in the order that they take spares
# Each joins the reset and scan-enable trees of the flip-flop named by like.
set change_flops {
  {name control_select group select D @control_select_next like {u_packet.config_write$_DFF_PP0_}}
  {name id_select      group select D @id_select_next      like {u_packet.config_write$_DFF_PP0_}}
  {name hold_z         group write  D @hold_next           like {u_packet.config_write$_DFF_PP0_}}
}

# Address bits a7 to a0 are beat_data[71:64]. The writable decode buffers a4
# (net26096), a2 (net26095) and a1 (net26094) and has ~a4 & ~a2 & ~a1
# (_06547_).
set change_gates {
  {name writable_a1a0   group writable kind and2  pins {A net26094 B {u_front.beat_data\[64\]}} move {_73236_/A1}}

  {name upper_high_n    group select kind or2   pins {A {u_front.beat_data\[71\]} B {u_front.beat_data\[70\]}}}
  {name upper_low_n     group select kind or2   pins {A {u_front.beat_data\[69\]} B {u_front.beat_data\[67\]}}}
  {name upper_zero      group select kind nor2  pins {A @upper_high_n B @upper_low_n}}
  {name id_low_n        group select kind nand2 pins {A @upper_zero B _06547_}}
  {name id_compare      group select kind nor2  pins {A @id_low_n B {u_front.beat_data\[64\]}}}
  {name pair_n          group select kind nand2 pins {A net26095 B net26094}}
  {name control_low_n   group select kind or2   pins {A @pair_n B {u_front.beat_data\[64\]}}}
  {name control_high_n  group select kind nand2 pins {A @upper_zero B net26096}}
  {name control_compare group select kind nor2  pins {A @control_high_n B @control_low_n}}

  {name control_select_next group at_control kind mux2 pins {S u_front.packet_valid A1 @control_compare A0 @control_select}}
  {name id_select_next      group at_id      kind mux2 pins {S u_front.packet_valid A1 @id_compare A0 @id_select}}

  {name control_write_n group at_hold kind nand2 pins {A u_packet.config_write B @control_select}}
  {name hold_next       group at_hold kind mux2  pins {S @control_write_n A0 {u_packet.decoded_data\[0\]} A1 @hold_z}}
  {name control_hold    group at_hold kind and2  pins {A @control_select B @hold_z}}

  {name hold_west            group at_hold      kind {buf buf_b} pins {A @hold_z}}
  {name hold_middle          group mouth_middle kind {buf buf_b} pins {A @hold_west}}
  {name hold_south           group mouth_read   kind {buf buf_b} pins {A @hold_middle}}
  {name id_west              group at_id        kind {buf buf_b} pins {A @id_select}}
  {name id_middle            group west         kind {buf buf_b} pins {A @id_west}}
  {name id_south             group mouth_read   kind {buf buf_b} pins {A @id_middle}}
  {name control_hold_west    group at_hold      kind {buf buf_b} pins {A @control_hold}}
  {name control_hold_middle  group west         kind {buf buf_b} pins {A @control_hold_west}}
  {name control_hold_lower_n group mouth_middle kind inv         pins {A @control_hold_middle}}
  {name control_hold_south   group mouth_read   kind inv         pins {A @control_hold_lower_n}}

  {name control_read_n  group qualify kind nand2 pins {A net31342 B @control_hold_south}}
  {name id_read         group qualify kind and2  pins {A net31342 B @id_south}}
  {name response_bit0   group read    kind and2  pins {A insert B @control_read_n} insert _02628_}
  {name response_bit9   group read    kind xor2  pins {A insert B @id_read} insert _02936_}

  {name update_start    group predictor kind mux2 pins {A0 insert S @hold_south A1 tie} insert _01257_}
}

# The ID decode's term of read bit 8, whose revision bit the change clears
set change_ties {_38869_/B1}
