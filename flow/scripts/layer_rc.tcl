source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets route on M4 to M7, so their estimate takes M5 rather than the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
