# CLOCK WIRES
# The platform's clock wire estimate is near M2's resistance, but the tree is
# routed on the upper layers, from M4 in the tile and from M6 at the top
# (MIN_CLK_ROUTING_LAYER of each level), so the tree builder is given M5's
# values at both levels.
set_wire_rc -clock -layer M5
