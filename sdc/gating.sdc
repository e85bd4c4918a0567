#==============================================================================
# gating.sdc : synthesis constraints of the register clock gates
#==============================================================================

# Core reset
# Synthesis keeps the enable multiplexer of every register whose clear lies
# behind a timing exception, so for the gates it times the core reset as a
# plain input at the core period, which bounds it as the exception does. The
# motion reset stays untimed, since it clears both domains.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]

# Gate setup
# With ideal clocks an enable has its whole period, but on the built tree the
# gate leads its bank by the gate and one buffer level, about 0.4 ns at slow
set_clock_gating_check -setup 0.4
