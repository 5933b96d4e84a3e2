# After detailed routing: repair on extracted wires, both modes
#
# The hold of the ring ports and of some rclk paths moved by up to 50 ps
# from the global routes to extraction, past the 20 ps that the repairs
# keep in hand. The repair command is the router's own, in the tool hooks
# (TOP_TOOL_HOOKS).
source [file join [file dirname [info script]] modes.tcl]
top_modes

# Sign-off's extraction read up to 70 ps more slew than the router's own on
# a long net of the feeder strip (388 ps against the 320 ps limit at SS), so
# the repair on the extracted wires works to 250 ps in both modes.
foreach mode {func shift} {
    set_mode $mode
    set_max_transition 250 [current_design]
}
set_mode func

source $::env(TOP_TOOL_HOOKS)/top_route_repair.tcl
set_mode func
