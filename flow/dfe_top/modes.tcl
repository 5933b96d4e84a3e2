# Both modes of the top for the repairs
#
# The flow reads one SDC. Repairs after the clock tree also see the scan
# shift mode, in which the ring root runs on dclk through the test clock mux
# and the reset ports drive the resets, so the shift paths and the crossings
# that the test clock merges get their hold checks.

proc top_modes {} {
    set ::clock_tree_built 1

    # The first mode named takes the place of the one that load_design made,
    # with its scenes
    set_mode func
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]

    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
    define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)
    set_mode shift
    set_propagated_clock [all_clocks]

    set_mode func
}
