# A level's Liberty model of one corner and its abstract LEF, from a routed
# DEF, as the top's views are written from the flow's database

set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_VIEWS)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# The port budgets count from the built tree's mean register arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
set name [expr {[info exists ::env(HANDOFF_VIEW_NAME)] ? $::env(HANDOFF_VIEW_NAME) : "${design}_$corner"}]
write_timing_model -library_name $name $out/$name.lib

if {$name eq "${design}_SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
