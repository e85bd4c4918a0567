#==============================================================================
# hold_z_change.tcl : gates of the CONTROL change on the narrowed netlist
#==============================================================================
#
# The change of eco/hold_z.patch, written as gates over the nets of the
# release 1.1 narrowed netlist, found by comparing the changed registers'
# next-state logic in the frozen and patched designs. The equivalence check
# proves the edited netlist equal to the patched RTL.
#
# Each gate: name, spare kind, inputs by pin. An input is a net of the frozen
# netlist, a gate's output (@name), the HOLD_Z flip-flop's output (@hold) or
# "tie" (left on the spare's tie-low net). The output is
# a new net eco_NAME whose loads are the pins listed under move, or, with
# insert, an existing net whose driver moves onto a new net that feeds the
# gate's pin named first.

# Spares whose pins the released wires shut in: the router found no access
# point for these outputs (DRT-0073) when they were first chosen
set blocked_spares {spare_c25_and2 spare_c05_or2}

# HOLD_Z flip-flop
# Its data, reset and scan enable; the clock stays on the spare's own leaf.
# Its Q_N output lies under the released wires, so HOLD_Z is inverted by a
# spare inverter.
# Cells that the register's logic joins: the decode, the write data, the
# read and the predictor's update start
set hold_anchors {
  _38862_
  _37595_
}

set hold_flop {
  D       @hold_next
  RESET_B {reset_of u_packet.config_write$_DFF_PP0_}
  SCE     {scan_enable_of u_packet.config_write$_DFF_PP0_}
}

set change_gates {
  {name writable_a1a0   kind mux2  pins {S net26094 A1 {u_front.beat_data\[64\]} A0 tie}
   move {_73236_/A1}}

  {name address_1x_low3 kind nor2  pins {A _02290_ B {u_packet.decoded_address\[3\]}}}
  {name address_x6_high kind and2  pins {A {u_packet.decoded_address\[2\]} B {u_packet.decoded_address\[1\]}}}
  {name address_16_n    kind nand2 pins {A @address_1x_low3 B @address_x6_high}}
  {name address_16      kind nor2  pins {A @address_16_n B {u_packet.decoded_address\[0\]}}}

  {name hold_n          kind inv   pins {A @hold}}
  {name control_write   kind and2  pins {A @address_16 B u_packet.config_write}}
  {name hold_next       kind mux2  pins {S @control_write A1 {u_packet.decoded_data\[0\]} A0 @hold}}

  {name control_read_n  kind nand2 pins {A @address_16 B _02524_}}
  {name control_bit     kind nor2  pins {A @control_read_n B @hold_n}}
  {name response_bit0   kind or2   pins {A insert B @control_bit} insert _02629_}

  {name id_read_n       kind nand2 pins {A _02530_ B _02524_}}
  {name id_read         kind inv   pins {A @id_read_n}}
  {name response_bit8   kind and2  pins {A insert B @id_read_n} insert _02925_}
  {name response_bit9   kind or2   pins {A insert B @id_read} insert _02937_}

  {name update_start    kind and2  pins {A insert B @hold_n} insert _01257_}
}

# Nets that only gain a pin keep their wires, but the branches of these
# three from their released wires ended at the crowded west ends of the SRAM
# rows, so they are routed anew
set renew_nets {_02290_ u_packet.decoded_address\[1\] u_packet.decoded_data\[0\]}
