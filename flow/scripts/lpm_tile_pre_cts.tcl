# The platform's clock wire estimate of 51 ohm/um is far above M5's, where the
# trunk runs, and would deepen the tree.
set_wire_rc -clock -layer M5
