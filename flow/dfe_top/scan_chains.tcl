# Scan chains of the top, stitched by location after a first placement

# The flow sources this file inside a procedure, and the procedures below
# read these two tables.
global ring_domain receivers

set block [ord::get_db_block]

# First placement
# The pins are all placed, so the flow skips its own placement here.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

# Tile chains
# Every tile is the same layout, so the tile's own chain record gives the
# length of chain c in every lane.
set listed [dict create]
set record [open $::env(TOP_TILE_CHAINS)]
while {[gets $record line] >= 0} {
    if {[regexp {^chain ([0-9]+) length ([0-9]+)} $line -> chain length]} {
        dict set listed $chain $length
    }
}
close $record
set tile_lengths {}
for {set c 0} {$c < 12} {incr c} {
    if {![dict exists $listed $c]} { error "scan: $::env(TOP_TILE_CHAINS) has no tile chain $c" }
    lappend tile_lengths [dict get $listed $c]
}

# Scan flops and their clock domain
# The ring root's flops are behind the test clock mux: the cells that rclk
# reaches, through logic and clock gates but not through a flop or a tile,
# hold them.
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
        set master [$cell getMaster]
        if {[$master getType] eq "BLOCK"} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            dict set ring_domain [$cell getName] 1
            continue
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
        }
    }
}
proc domain {inst} {
    expr {[dict exists $::ring_domain [$inst getName]] ? "rclk" : "dclk"}
}

# Flops that take data from the other clock within three cells: the first
# stages of the synchronizers and the loads of qualified data. No chain or
# chain segment may end on one, since its QN would then also drive a port or
# a tile's scan input.
set receivers [dict create]
foreach flop $flops {
    set mine [domain $flop]
    set cone [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 3 && [llength $cone]} {incr level} {
        set next {}
        foreach net $cone {
            if {$net eq "NULL"} continue
            set driver [net_driver $net]
            if {$driver eq "NULL" || [[$driver getMaster] getType] eq "BLOCK"} continue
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

# Moves the last flop that may end a chain to its end: a dclk flop that
# takes no data from the other clock, since the chain's scan_out or the
# tile's scan_in is timed on dclk
proc end_clear {order} {
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set name [[lindex $order $last] getName]
        if {![dict exists $::receivers $name] && ![dict exists $::ring_domain $name]} break
    }
    if {$last < 0} { error "scan: a chain holds no flop that may end it" }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

# Places every rclk flop between two dclk flops, keeping the order of each
# kind. In the functional mode the shift paths into and out of an rclk flop
# then cross clocks and have no hold check, where one rclk flop feeding
# another would need over 200 ps of hold delay for rclk's uncertainty. In
# test mode both trees carry dclk, and the flow repairs the skew between
# them in its shift mode. The order starts on a dclk flop, since scan_in is
# timed on dclk.
proc interleave {order} {
    set dclk_flops {}
    set rclk_flops {}
    set index 0
    foreach flop $order {
        if {[domain $flop] eq "rclk"} {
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

# Lengths
# All 104 chains get the same length, or one more: chain 8+12l+c is k top
# flops followed by chain c of lane l, with k set chain by chain.
set total [expr {[llength $flops] + 8 * [tcl::mathop::+ {*}$tile_lengths]}]
set base [expr {$total / 104}]
set longer [expr {$total % 104}]
for {set chain 0} {$chain < 104} {incr chain} {
    dict set target $chain [expr {$base + ($chain < $longer ? 1 : 0)}]
}
for {set lane 0} {$lane < 8} {incr lane} {
    for {set c 0} {$c < 12} {incr c} {
        set chain [expr {8 + 12 * $lane + $c}]
        set prefix [expr {[dict get $target $chain] - [lindex $tile_lengths $c]}]
        if {$prefix < 0} { error "scan: tile chain $c is longer than the top's chains" }
        dict set prefixes $chain $prefix
    }
}

# Top flops ahead of the tile chains
# Lane l's chains take the top flops nearest to the tile's scan inputs,
# which are its feeder registers under the tile. Each segment runs from its
# port on the south edge, greedily to the nearest next flop.
set tile_master [[ord::get_db] findMaster dfe_lane]
set free [dict create]
foreach flop $flops { dict set free [$flop getName] $flop }
proc nearest_first {candidates x y count} {
    set ranked [lsort -real -index 0 [lmap inst $candidates {
        lassign [centre $inst] cx cy
        list [expr {hypot($cx - $x, $cy - $y)}] $inst
    }]]
    lmap item [lrange $ranked 0 [expr {$count - 1}]] { lindex $item 1 }
}
proc walk {start_x start_y members} {
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $members]} {
        set next [lindex [nearest_first $members $x $y 1] 0]
        lappend order $next
        set members [lsearch -all -inline -not -exact $members $next]
        lassign [centre $next] x y
    }
    return $order
}

set orders [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set tile [$block findInst u_lane$lane]
    for {set c 0} {$c < 12} {incr c} {
        set chain [expr {8 + 12 * $lane + $c}]
        set pin [$tile findITerm "scan_in\[$c\]"]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
        set members [nearest_first [dict values $free] $x $y [dict get $prefixes $chain]]
        foreach inst $members { dict unset free [$inst getName] }
        set port_box [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
        set order [walk [$port_box xMin] [$port_box yMin] $members]
        dict set orders $chain [end_clear $order]
    }
}

# The top's own chains
# The other dclk flops form eight columns from the west. The ring root's
# rclk flops sit together near the middle of the die, too many for one
# column to keep them apart, so the chains whose columns lie nearest them
# take them, each up to 45% of its length. Every chain climbs the western
# half of its column and comes back down the eastern half, with its rclk
# flops between dclk flops.
set dclk_rest {}
set rclk_rest {}
foreach inst [dict values $free] {
    if {[domain $inst] eq "rclk"} {
        lappend rclk_rest [list $inst {*}[centre $inst]]
    } else {
        lappend dclk_rest [list $inst {*}[centre $inst]]
    }
}
set dclk_rest [lsort -integer -index 1 $dclk_rest]
set rclk_rest [lsort -integer -index 1 $rclk_rest]

# Each chain's share of the rclk flops, nearest columns first
set all_rest [lsort -integer -index 1 [concat $dclk_rest $rclk_rest]]
set rclk_x [expr {[tcl::mathop::+ {*}[lmap item $rclk_rest { lindex $item 1 }]] / max(1, [llength $rclk_rest])}]
set start 0
set distances {}
for {set chain 0} {$chain < 8} {incr chain} {
    set count [dict get $target $chain]
    set middle [lindex $all_rest [expr {$start + $count / 2}] 1]
    lappend distances [list $chain [expr {abs($middle - $rclk_x)}]]
    incr start $count
}
set left [llength $rclk_rest]
for {set chain 0} {$chain < 8} {incr chain} { dict set shares $chain 0 }
foreach item [lsort -real -index 1 $distances] {
    set chain [lindex $item 0]
    set share [expr {min($left, int(0.45 * [dict get $target $chain]))}]
    dict set shares $chain $share
    incr left -$share
}
if {$left} { error "scan: $left rclk flops find no chain" }

set dclk_start 0
set rclk_start 0
for {set chain 0} {$chain < 8} {incr chain} {
    set share [dict get $shares $chain]
    set count [expr {[dict get $target $chain] - $share}]
    set column [concat [lrange $dclk_rest $dclk_start [expr {$dclk_start + $count - 1}]] \
        [lrange $rclk_rest $rclk_start [expr {$rclk_start + $share - 1}]]]
    incr dclk_start $count
    incr rclk_start $share
    set column [lsort -integer -index 1 $column]
    set half [expr {([llength $column] + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [interleave [lmap item [concat $up $down] { lindex $item 0 }]]
    dict set orders $chain [end_clear $order]
}
if {$dclk_start != [llength $dclk_rest] || $rclk_start != [llength $rclk_rest]} {
    error "scan: [expr {[llength $dclk_rest] - $dclk_start + [llength $rclk_rest] - $rclk_start}] flops left off the chains"
}

# Stitching
# SI of each flop takes the QN net of the flop before it. A top chain's
# scan_out leaves its tie cell and takes the last QN through an AND gate
# with scan_en, so that it stays at 0 in use, as in the RTL; the tiles gate
# their own. A tile chain's scan_in takes the last QN of the flops ahead of
# it through a select on scan_en.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]

# A tile chain's scan input takes the top's flops ahead of it only while
# scan_en is 1, and the top's scan_in port otherwise, as in the RTL, so the
# tiles' inputs equal the RTL's in use.
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
set scan_enable_inverse [odb::dbNet_create $block scan_en_inverse]
[$inverter findITerm Y] connect $scan_enable_inverse
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 104} {incr chain} {
    set order [dict get $orders $chain]
    set net [port_net "scan_in\[$chain\]"]
    set port_in $net
    if {$chain >= 8} {
        set lane [expr {($chain - 8) / 12}]
        set c [expr {($chain - 8) % 12}]
        set tile_pin [[$block findInst u_lane$lane] findITerm "scan_in\[$c\]"]
        if {[llength $order]} { $tile_pin disconnect }
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    if {$chain < 8} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set driver [net_driver $old]
            if {[llength [$old getITerms]] == 1 && $driver ne "NULL"} {
                odb::dbInst_destroy $driver
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            } elseif {[string match {scan_out\[*} [$old getName]]} {
                # Synthesis shares the tie of the scan outputs with unused
                # SRAM data bits. Left with a port's name, the net would
                # drive that port a second time in a netlist written from
                # the layout.
                $old rename "scan_tie_$chain"
            }
        }
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm Y] connect $gated

        # The flow buffers no output that the functional mode holds
        # constant, as scan_en holds these, so each gets its port buffer
        # here, kept from the buffer removal ahead of timing-driven placement
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $gated
        set driven [odb::dbNet_create $block scan_out_port_$chain]
        [$buffer findITerm Y] connect $driven
        $port connect $driven
        $buffer setDoNotTouch 1
        set length [llength $order]
        puts $record "chain $chain length $length top $length inverting [expr {$length % 2}]"
    } else {
        if {[llength $order]} {
            set select [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_R] scan_in_select_$chain]
            [$select findITerm A1] connect $net
            [$select findITerm A2] connect $scan_enable
            [$select findITerm B1] connect $port_in
            [$select findITerm B2] connect $scan_enable_inverse
            set selected [odb::dbNet_create $block scan_in_selected_$chain]
            [$select findITerm Y] connect $selected
            $tile_pin connect $selected
        }
        set length [expr {[llength $order] + [lindex $tile_lengths $c]}]
        puts $record "chain $chain length $length top [llength $order] lane $lane tile_chain $c inverting [expr {$length % 2}]"
    }
    dict set lengths $chain $length
    foreach flop $order { puts $record "  [$flop getName] [domain $flop]" }
}
close $record
global_connect

set all [dict values $lengths]
puts [format "Scan: %d top flops in 8 chains and ahead of 96 tile chains; chains of %d to %d flops, %d of the flops on rclk" \
    [llength $flops] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [dict size $ring_domain]]
