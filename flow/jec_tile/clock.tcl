# CLOCK WIRES
# The kit estimates clock wires at about 51 ohm/um, the resistance of its
# lower layers. The clock routes on M4 and M5, so it is estimated on M5.
set_wire_rc -clock -layer M5
