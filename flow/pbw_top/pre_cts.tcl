# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, about three times the M5
# wires that carry the tree, and it makes the builder add levels.
set_wire_rc -clock -layer M5
