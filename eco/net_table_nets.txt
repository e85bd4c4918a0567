# Nets of run 17's net table (runs/17_metal_eco_third.rst, section 3), in its order
net31342
_02628_
_02936_
_02530_
_01257_
u_front.packet_valid
u_packet.config_write
net26095
u_front.beat_data[64]
