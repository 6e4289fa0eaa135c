# Layer and wire parasitics for every stage of the top
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated with the platform's M5 values above (19 ohm/um)
# rather than its average of 51 ohm/um.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis then stops (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
