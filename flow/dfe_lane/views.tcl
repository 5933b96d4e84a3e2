# The tile's views for the top: a Liberty model of one mode and corner, and
# the abstract LEF
#
# Each corner is written in a session of its own, with only that corner's
# libraries read. With several loaded, every model took the slow corner's
# clock-to-output. The constraints have no set_driving_cell, which the model
# would otherwise count into every arc. The functional model keeps the name
# dfe_lane_CORNER; the shift model, dfe_lane_shift_CORNER, times ring_out_*
# from dclk through the test clock mux, as the tile runs in test mode.

set view_corner $::env(TILE_VIEW_CORNER)
set view_mode [expr {[info exists ::env(TILE_VIEW_MODE)] ? $::env(TILE_VIEW_MODE) : "func"}]
set view_name [expr {$view_mode eq "func" ? "$::env(DESIGN_NAME)_$view_corner" : "$::env(DESIGN_NAME)_${view_mode}_$view_corner"}]
set out $::env(TILE_VIEWS)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tile's own clock tree, with no latency from outside
set_clock_latency -source 0 [all_clocks]
# Delay calculation as sign-off's, in the layout tool's own settings
# (TOOL_HOOKS)
source $::env(TOOL_HOOKS)/views.tcl
write_timing_model -library_name $view_name $out/$view_name.lib

if {$view_mode eq "func" && $view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
