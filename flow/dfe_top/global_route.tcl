# Before global routing: both modes for the repairs on routed wires, and
# the router's own settings from the tool hooks (TOP_TOOL_HOOKS)

source [file join [file dirname [info script]] modes.tcl]
top_modes
source $::env(TOP_TOOL_HOOKS)/top_global_route.tcl

# Hold on global routes
# The global routes' estimate put the top's register tree 50 ps later at FF
# (383 against 331 ps) and 80 ps at SS than extraction of the routed top
# did, and the tiles' pins only 10 ps later (top-route-10). Repaired with
# the 20 ps kept for sign-off, every path from a tile or an input into a top
# register took hold cells that the routed top doesn't need, 5,424 of them.
# Hold is repaired here only where it misses by more than that error, and
# on the extracted wires after detailed routing (route_repair.tcl) with the
# margin that sign-off asks for.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GLOBAL_ROUTE_HOLD_MARGIN)
