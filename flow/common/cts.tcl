# CLOCK WIRES
# The platform's clock wire estimate is near M2's resistance, but the tree is
# routed on M5 and above, so the tree builder is given M5's values.
set_wire_rc -clock -layer M5
