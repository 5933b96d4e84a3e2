# Both modes of the tile for the repairs
#
# The flow reads one SDC. Repairs after the clock tree also see the scan
# shift mode, in which the ring node runs on dclk through the test clock mux
# and the reset ports drive the resets. Shift paths across the node's edge,
# and the resets into the synchronizers' first stages, then have hold checks
# that the functional mode never asks for.

proc tile_modes {} {
    set ::clock_tree_built 1

    # The first mode named takes the place of the one that load_design made,
    # with its scenes
    set_mode func
    read_sdc $::env(TILE_SDC_FILE)
    set_propagated_clock [all_clocks]

    read_sdc -mode shift $::env(TILE_SHIFT_SDC_FILE)
    define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
    define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)
    set_mode shift
    set_propagated_clock [all_clocks]

    set_mode func
}
