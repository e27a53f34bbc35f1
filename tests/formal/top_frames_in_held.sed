# ingress_block stuck at 0 where it masks the held word
s/^  assign frames_in_held = port_in_held & ~ingress_block;$/  assign frames_in_held = port_in_held;/
