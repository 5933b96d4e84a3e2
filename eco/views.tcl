# A timing model of the ECO tile at one corner
#
# One corner a session, as in the closed flow: with several loaded, every
# model took the slow corner's clock-to-output.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]

# The model carries the tile's own clock tree, with no latency from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ECO_VIEW_NAME) $::env(ECO_VIEW)
