# laypnr: the trunk and tile tree nets, named in top_trunk_nets by
# flow/dfe_top/clock_tree.tcl, route on M6 and M7 only
foreach name $::top_trunk_nets {
    set_net_routing -layers M6-M7 [get_nets $name]
}
