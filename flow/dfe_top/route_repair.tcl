# After detailed routing: repair on extracted wires, both modes
#
# The hold of the ring ports and of some rclk paths moved by up to 50 ps
# from the global routes to extraction, past the 20 ps that the repairs
# keep in hand. The repair command is the router's own, in the tool hooks
# (TOP_TOOL_HOOKS).
source [file join [file dirname [info script]] modes.tcl]
top_modes
source $::env(TOP_TOOL_HOOKS)/top_route_repair.tcl
set_mode func
