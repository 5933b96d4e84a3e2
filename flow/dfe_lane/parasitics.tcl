# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6. Its trunks run mostly on M5 (19 ohm/um), so the estimate follows
# that layer and the tree is not overbuilt.
set_wire_rc -clock -layer M5
