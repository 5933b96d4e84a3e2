# Scan chains, stitched by location after a first placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# First placement
# The pins are all placed, so the flow skips its own placement here.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The cells that a net drives, and the cell that drives it
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Scan flops and their clock domain
# The flops behind the test clock mux are the ring node's: the cells that
# rclk reaches, through logic but not through a flop, hold them.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set ring_domain [dict create]
set frontier [list [[$block findBTerm rclk] getNet]]
set seen [dict create]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach cell [net_loads $net] {
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[[$cell getMaster] isSequential] && ![string match ICG* [[$cell getMaster] getName]]} {
            dict set ring_domain [$cell getName] 1
            continue
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
        }
    }
}
proc domain {inst} {
    upvar 1 ring_domain ring_domain
    expr {[dict exists $ring_domain [$inst getName]] ? "rclk" : "dclk"}
}

# Flops that take data from the other clock within three cells: the first
# stages of the synchronizers and the loads of qualified data. No chain may
# end on one, since its QN would then also drive a port.
set receivers [dict create]
foreach flop $flops {
    set mine [domain $flop]
    set cone [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 3 && [llength $cone]} {incr level} {
        set next {}
        foreach net $cone {
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            if {[[$driver getMaster] isSequential]} {
                if {[domain $driver] ne $mine} { dict set receivers [$flop getName] 1 }
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set cone $next
    }
}

# Chains
# Chain c takes the c-th twelfth of the flops counted from the west, so all
# chains are within one flop of each other. It climbs the western half of
# its column from scan_in[c] at the south edge and comes back down the
# eastern half to scan_out[c].
# Every rclk flop stands between two dclk flops. In the functional mode the
# shift paths into and out of it then cross clocks and have no hold check,
# where one rclk flop feeding another would need over 200 ps of hold delay
# for rclk's uncertainty. In test mode both trees carry dclk, and the flow
# repairs the skew between them in its shift mode.
proc interleave {order} {
    upvar 1 ring_domain ring_domain
    set dclk_flops {}
    set rclk_flops {}
    set index 0
    foreach flop $order {
        if {[dict exists $ring_domain [$flop getName]]} {
            lappend rclk_flops [list $flop $index]
        } else {
            lappend dclk_flops [list $flop $index]
        }
        incr index
    }
    if {[llength $rclk_flops] >= [llength $dclk_flops]} {
        error "scan: a half column holds [llength $rclk_flops] rclk flops and only [llength $dclk_flops] dclk flops"
    }

    # Each rclk flop follows the dclk flop below it, or an earlier one where
    # the dclk flops left would not keep the rest apart
    set result {}
    set next 0
    set count [llength $dclk_flops]
    for {set i 0} {$i < $count} {incr i} {
        lappend result [lindex $dclk_flops $i 0]
        set rclk_left [expr {[llength $rclk_flops] - $next}]
        if {$rclk_left == 0} continue
        set dclk_left [expr {$count - $i - 1}]
        set following [expr {$i + 1 < $count ? [lindex $dclk_flops [expr {$i + 1}] 1] : 1e9}]
        if {[lindex $rclk_flops $next 1] < $following || $rclk_left >= $dclk_left} {
            lappend result [lindex $rclk_flops $next 0]
            incr next
        }
    }
    return $result
}

set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 0] [lindex [centre $flop] 1] }]]
set total [llength $by_x]
set orders {}
for {set c 0} {$c < $chains} {incr c} {
    set column [lrange $by_x [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
    set half [expr {([llength $column] + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [concat [interleave [lmap item $up { lindex $item 0 }]] [interleave [lmap item $down { lindex $item 0 }]]]

    # Move the last dclk flop that may end the chain to its end
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set name [[lindex $order $last] getName]
        if {![dict exists $receivers $name] && ![dict exists $ring_domain $name]} break
    }
    if {$last < 0} { error "scan: chain $c holds only crossing receivers" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend orders $order
}

# Stitching
# SI of each flop takes the QN net of the one before it. The chain's
# scan_out port leaves its tie cell and takes the last QN through an AND
# gate with scan_en, so that scan_out stays at 0 in use, as in the RTL,
# and the tile's timing view keeps its arcs from dclk to scan_out.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chains} {incr c} {
    set order [lindex $orders $c]
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$c\]"]
        [$block findBTerm "scan_in\[$c\]"] connect $net
    }
    set junctions 0
    set previous ""
    foreach flop $order {
        [$flop findITerm SI] connect $net
        if {$previous ne "" && [domain $previous] ne [domain $flop]} { incr junctions }
        set net [output_net $flop]
        set previous $flop
    }

    set port [$block findBTerm "scan_out\[$c\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        set driver [net_driver $old]
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$c]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block scan_out_gated_$c]
    [$gate findITerm Y] connect $gated
    $port connect $gated

    puts $record "chain $c length [llength $order] junctions $junctions"
    foreach flop $order { puts $record "  [$flop getName] [domain $flop]" }
    puts [format "Scan chain %2d: %d flops, %d crossings between dclk and rclk flops, ends on %s" \
        $c [llength $order] $junctions [[lindex $order end] getName]]
}
close $record
global_connect
puts "Scan: [llength $flops] flops in $chains chains, [dict size $ring_domain] of them on rclk, [dict size $receivers] take data from the other clock"
