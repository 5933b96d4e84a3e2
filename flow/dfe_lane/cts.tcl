# After the clock tree: port budgets from the built tree, then repair

# The SDC's port delays count from the registers' mean clock arrival, which
# exists only now, so both modes' SDCs are read again. SDC_FILE is gone by
# this step, hence the tile's own names.
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] figures.tcl]
tile_modes
estimate_parasitics -placement
tile_figures cts_tree

repair_timing_helper -setup

# Hold, with the HB delay cells. Every rclk path needs over 200 ps of hold
# for rclk's uncertainty, which they give at a third of the area of
# buffers. They are barred again afterwards, since setup and area repairs
# would take them for small plain buffers, at the ports too.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
tile_figures cts
