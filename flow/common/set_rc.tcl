# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 and M5 (M5 has 19), so clock estimates use M5.
set_wire_rc -clock -layer M5
