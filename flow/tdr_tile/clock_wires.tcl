# Clock wire estimate before the tree

# The platform's clock estimate of 51 ohm/um is that of the lowest layers, and the tree is
# routed higher. With M5's 19 ohm/um the tree builder sizes for the wires it will get.
set_wire_rc -clock -layer M5
