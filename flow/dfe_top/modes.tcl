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

    # Ring inputs, for the repairs only
    # Flat timing refers the ring ports to the mean of every rclk register
    # of the hierarchy, the tiles' ring nodes among them, which come about
    # 70 ps (FF) ahead of the top's own ring registers. The top's own timing
    # sees only the latter and left the ring inputs 10.7 ps short of hold in
    # flat timing (top-route-12). The repairs take the ring inputs' minimum
    # delay TOP_RING_INPUT_HOLD_LEAD lower than the SDC does.
    set_input_delay {*}[at_mean_arrival rclk] -min -$::env(TOP_RING_INPUT_HOLD_LEAD) \
        [get_ports {ring_in_data[*] ring_in_valid}]

    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
    define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)
    set_mode shift
    set_propagated_clock [all_clocks]

    set_mode func
}
