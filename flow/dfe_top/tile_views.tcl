# Views of the placed tile for the top: its timing model at one corner and,
# with the slow corner, its abstract LEF. Each corner runs in a session of its
# own, because with several corners loaded every view takes the slow
# clock-to-output.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef $::env(VIEW_CELL_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_TILE_DB)

# The SDC is the tile's functional one without set_driving_cell, which would
# add the driver's delay to every arc of the model.
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC_TCL)
estimate_parasitics -placement

# The tile's clock ports are driven at the top, so no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $out/dfe_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dfe_lane.lef
}
