# After global routing: port buffers of the held inputs, limits of the
# static nets, and figures on the routed estimate

source [file join [file dirname [info script]] figures.tcl]

# Held inputs
# buffer_ports passes over inputs under case analysis (scan_en, scan_mode),
# and the repairs then hung logic straight on the port net, so each gets
# its port buffer here.
set cases {}
foreach mode {func shift} {
    set_mode $mode
    foreach port [all_inputs -no_clocks] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value ne "X"} { lappend cases [list $mode [get_full_name $port] $value] }
    }
}
set_mode func

global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name [lsort -unique [lmap item $cases { lindex $item 1 }]] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${name}_buffer -net_name ${name}_buffered \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Static nets
# No mode times the nets behind scan_mode, so no repair sees their slew, and
# sizing for area had left an INVx1 there 90 ps over the limit. They get a
# repair with the case analysis lifted, to the limit less
# TOP_STATIC_SLEW_MARGIN percent: flat timing takes a pin's worst slew over
# all its arcs, and a held input at 165 ps, within the limit, slowed a gate
# on a ring input's path by 6.7 ps that the top's view, written with the
# input held, does not have (view check, reset-top-10). Every net that some
# mode times is held meanwhile, since the lifted slews would also buffer
# the reset tree.
set drivers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $net [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers $net [sta::get_port_pin [get_ports [$bterm getName]]] }
    }
}
set timed [dict create]
foreach mode {func shift} {
    set_mode $mode
    foreach {net pin} $drivers {
        if {[sta::pin_sim_logic_value $pin] eq "X"} { dict set timed $net 1 }
    }
}
foreach net [dict keys $timed] { $net setDoNotTouch 1 }

foreach item $cases {
    lassign $item mode name value
    set_mode $mode
    unset_case_analysis [get_ports $name]
}
set_mode func
estimate_parasitics -global_routing
repair_design -verbose -slew_margin $::env(TOP_STATIC_SLEW_MARGIN)
foreach item $cases {
    lassign $item mode name value
    set_mode $mode
    set_case_analysis $value [get_ports $name]
}
set_mode func
foreach net [dict keys $timed] { $net setDoNotTouch 0 }

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

top_figures grt
set_mode func
