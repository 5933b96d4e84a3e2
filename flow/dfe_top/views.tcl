# The top's views for chip integration: a Liberty model of one corner, and
# the abstract LEF
#
# As for the tile, each corner is written in a session of its own, from the
# functional constraints without their driving cell.

set view_corner $::env(TOP_VIEW_CORNER)
set out $::env(TOP_VIEWS)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $out/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
