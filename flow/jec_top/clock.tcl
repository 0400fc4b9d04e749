# CLOCK WIRES
# The kit estimates clock wires at the resistance of its lower layers, about
# 51 ohm/um. The top's clock runs across the die on M6 and M7, so it is
# estimated on M6.
set_wire_rc -clock -layer M6

# SIGNAL WIRES
# The kit's signal estimate is a mix of the lower layers, about 32 ohm/um. At
# the top the long nets are the trunks and buses, which the router takes onto
# M6 and M7 over the tiles, so they are estimated on M6. At the lower value
# repair puts a repeater every few tens of um, and each one pulls its wire down
# into a channel and out again.
set_wire_rc -signal -layer M6

# Clocks stay ideal until the tree is built.
