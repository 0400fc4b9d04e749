# CLOCK WIRES
# The kit estimates clock wires at the resistance of its lower layers, about
# 51 ohm/um. The top's clock runs across the die on M6 and M7, so it is
# estimated on M6.
set_wire_rc -clock -layer M6

# Clocks stay ideal until the tree is built.
