# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The register tree runs
# mostly on M5 and the trunk on M6 and M7 at double width, so the estimate
# takes M5's resistance and the tree is not overbuilt.
set_wire_rc -clock -layer M5
