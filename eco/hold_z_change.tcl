#==============================================================================
# hold_z_change.tcl : gates of the CONTROL change on the narrowed netlist
#==============================================================================
#
# The change of eco/hold_z.patch, written as gates over the nets of the
# release 1.1 narrowed netlist, found by comparing the changed registers'
# next-state logic in the frozen and patched designs. The equivalence check
# proves the edited netlist equal to the patched RTL.
#
# Each gate: name, group, spare kinds, inputs by pin. An input is a net of
# the frozen netlist, a gate's output (@name), the HOLD_Z flip-flop's output
# (@hold) or "tie" (left on the spare's tie-low net). The output is a new net
# eco_NAME whose loads are the pins listed under move, or, with insert, an
# existing net whose driver moves onto a new net that feeds the gate's pin
# named first.

# Spares whose pins the released wires shut in: the router found no access
# point for these outputs (DRT-0073) when they were first chosen
set blocked_spares {spare_c25_and2 spare_c05_or2 spare_c07_and2 spare_c15_buf_b}

# Groups
# A group's gates take the spares nearest its anchor: the mean place of the
# cells whose register bank it reads, or the west end of the channel that
# holds another group (mouth), where repeaters of one-bit nets sit.
set change_groups {
  decode    {cells {_38628_ {u_packet.decoded_address\[1\]$_DFFE_PP_} _38644_ _38618_}}
  write     {cells {{u_packet.config_write$_DFF_PP0_} {u_packet.decoded_data\[0\]$_DFFE_PP_}}}
  read      {cells {_38862_ {u_packet.response_data\[0\]$_DFFE_PP_} {u_packet.response_data\[8\]$_DFFE_PP_}
                    {u_packet.response_data\[9\]$_DFFE_PP_}}}
  predictor {cells {_37595_}}
  writable  {cells {fanout26096 _73236_}}
  mouth_decode {mouth decode}
  mouth_read   {mouth read}
}

# HOLD_Z flip-flop
# Its data, reset and scan enable; the clock stays on the spare's own leaf,
# the ungated core_clk leaf nearest the write group. Its Q_N output lies
# under the released wires, so HOLD_Z is inverted by a spare inverter.
set hold_group write
set hold_flop {
  D       @hold_next
  RESET_B {reset_of u_packet.config_write$_DFF_PP0_}
  SCE     {scan_enable_of u_packet.config_write$_DFF_PP0_}
}

set change_gates {
  {name writable_a1a0   group writable kind mux2  pins {S net26094 A1 {u_front.beat_data\[64\]} A0 tie}
   move {_73236_/A1}}

  {name address_1x_low3 group decode kind nor2  pins {A _02290_ B net33278}}
  {name address_x6_high group decode kind mux2  pins {S {u_packet.decoded_address\[2\]} A1 {u_packet.decoded_address\[1\]} A0 tie}}
  {name address_16_n    group decode kind nand2 pins {A @address_1x_low3 B @address_x6_high}}
  {name address_other   group decode kind or2   pins {A @address_16_n B {u_packet.decoded_address\[0\]}}}

  {name address_other_west   group mouth_decode kind {buf buf_b} pins {A @address_other}}
  {name address_other_bottom group mouth_read   kind {buf buf_b} pins {A @address_other_west}}

  {name config_write_n  group write kind inv   pins {A u_packet.config_write}}
  {name control_write   group write kind nor2  pins {A @address_other_west B @config_write_n}}
  {name hold_next       group write kind mux2  pins {S @control_write A1 {u_packet.decoded_data\[0\]} A0 @hold}}

  {name hold_west       group write        kind {buf buf_b} pins {A @hold}}
  {name hold_mouth_n    group mouth_decode kind inv         pins {A @hold_west}}
  {name hold_bottom_n   group mouth_read   kind {buf buf_b} pins {A @hold_mouth_n}}
  {name hold_bottom     group predictor    kind inv         pins {A @hold_bottom_n}}

  {name id_read_n       group read kind nand2 pins {A _02530_ B _02524_}}
  {name id_read         group read kind inv   pins {A @id_read_n}}
  {name response_bit8   group read kind and2  pins {A insert B @id_read_n} insert _02925_}
  {name response_bit9   group read kind xor2  pins {A insert B @id_read} insert _02937_}

  {name hold_read_n     group read kind nand2 pins {A _02524_ B @hold_bottom}}
  {name control_bit     group read kind nor2  pins {A @address_other_bottom B @hold_read_n}}
  {name response_bit0   group read kind or2   pins {A insert B @control_bit} insert _02629_}

  {name update_start    group predictor kind and2 pins {A insert B @hold_bottom_n} insert _01257_}
}
