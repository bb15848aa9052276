# Clock tree setup

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6,
# so we estimate it as M5 (19 ohm/um) and let the builder use fewer, larger buffers.
set_wire_rc -clock -layer M5
