# clock trunks run on M6 and M7, so the tree is built with their resistance, not the platform's estimate
set_wire_rc -clock -layer M6
