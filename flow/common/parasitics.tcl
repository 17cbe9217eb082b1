source $::env(LAYER_RC)

# The platform's clock wire is 51 ohm/um, about what M2 gives. The tree is built on M5, at 19.
set_wire_rc -clock -layer M5
