# Clock wire estimate

# Estimate clock wires with M5's resistance of 19 ohm/um, since the
# platform's 51 ohm/um average would size the tree for far longer delays.
set_wire_rc -clock -layer M5
