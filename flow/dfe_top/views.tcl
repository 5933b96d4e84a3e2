# The top's views for chip integration: a Liberty model of one mode and
# corner, and the abstract LEF
#
# As for the tile, each corner is written in a session of its own, from the
# mode's constraints without their driving cell. The functional model keeps
# the name dfe_top_CORNER; the shift model, dfe_top_shift_CORNER, carries the
# scan ports, which the functional mode holds still with scan_en at 0.

set view_corner $::env(TOP_VIEW_CORNER)
set view_mode [expr {[info exists ::env(TOP_VIEW_MODE)] ? $::env(TOP_VIEW_MODE) : "func"}]
set view_name [expr {$view_mode eq "func" ? "$::env(DESIGN_NAME)_$view_corner" : "$::env(DESIGN_NAME)_${view_mode}_$view_corner"}]
set out $::env(TOP_VIEWS)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
# Delay calculation as sign-off's, in the layout tool's own settings
# (TOOL_HOOKS)
source $::env(TOOL_HOOKS)/views.tcl
write_timing_model -library_name $view_name $out/$view_name.lib

if {$view_mode eq "func" && $view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
