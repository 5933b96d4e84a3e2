# Before global routing: both modes for the repairs on routed wires, and
# the router's own settings from the tool hooks (TOP_TOOL_HOOKS)

source [file join [file dirname [info script]] modes.tcl]
top_modes
source $::env(TOP_TOOL_HOOKS)/top_global_route.tcl
