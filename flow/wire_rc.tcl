source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The tree is routed on M5 and above, so its wires are estimated as M5 and not by the platform's
# clock value, which is two and a half times as resistive.
set_wire_rc -clock -layer M5

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the analysis of the supply grid at the top.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
