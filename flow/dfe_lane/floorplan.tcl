# Tile floorplan: scan flops and pins

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every plain flop becomes its scan twin under the same name, with SE on
# scan_en. SI stays open until the chains are stitched after the first
# placement. The reset synchronizers' flops get no twin and stay. odb swaps
# masters only between cells of the same pins, so each flop is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set twin [scan_twin $inst]
    if {$twin eq "NULL"} {
        lappend kept "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops, [llength $kept] left as they are:"
foreach name $kept { puts "  $name" }

# Pins
# Samples and the test and reset controls enter on the south edge, with dclk
# at its centre, and the decisions leave on the north edge, both on M5. The
# ring enters on the west edge and leaves on the east edge on M4, each
# ring_out bit at the height of its ring_in bit, at the height of the band
# that holds the ring node and the adaptation.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# The pitch and offset of a layer's tracks, in microns
proc track_grid {layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    set first [lindex $origins 0]
    set pitch [expr {[lindex $origins 1] - $first}]
    return [list [expr {double($pitch) / $dbu}] [expr {double($first) / $dbu}]]
}

# Places pins along one edge at the tracks nearest their wanted positions,
# taking pins in order of position and keeping `spacing` tracks between
# them. Positions along the edge are in microns; tracks that fall in one of
# the `blocked` spans {from to} are skipped.
proc place_edge {edge layer wanted spacing {blocked {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
    lassign [track_grid $layer] pitch offset
    set last -1e9
    foreach item [lsort -real -index 1 $wanted] {
        lassign $item name position
        set track [expr {max(round(($position - $offset) / $pitch), $last + $spacing)}]
        while {1} {
            set at [expr {$offset + $track * $pitch}]
            set free 1
            foreach span $blocked {
                if {$at >= [lindex $span 0] && $at <= [lindex $span 1]} { set free 0 }
            }
            if {$free} break
            incr track
        }
        set last $track
        switch $edge {
            south { set location [list $at 0] }
            north { set location [list $at $die_height] }
            west  { set location [list 0 $at] }
            east  { set location [list $die_width $at] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# Spreads names evenly from one position to another, in the given order
proc spread {names from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set wanted {}
    set index 0
    foreach name $names {
        lappend wanted [list $name [expr {$from + $index * $step}]]
        incr index
    }
    return $wanted
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# The M5 straps of pdn.tcl, which the pins on M5 keep clear of
set strap_spans {}
set strap_pitch $::env(TILE_STRAP_PITCH)
for {set x [expr {$core_left + $::env(TILE_M5_STRAP_OFFSET)}]} {$x < $core_left + $core_width} {set x [expr {$x + $strap_pitch}]} {
    lappend strap_spans [list [expr {$x - 0.06}] [expr {$x + $::env(TILE_M5_STRAP_SPAN) + 0.06}]]
}

# South: samples over the middle 80%, in bit order, dclk at the centre with
# the resets and test controls beside it. The scan chain ports stand at the
# foot of their chains' columns (scan_chains.tcl): chain c takes the c-th
# twelfth of the tile's flops from the west.
set centre [expr {$die_width / 2}]
set samples [concat smp_valid [bus smp_data 200]]
set south [concat \
    [spread [lrange $samples 0 100] [expr {$core_left + 0.1 * $core_width}] [expr {$centre - 1.0}]] \
    [spread [lrange $samples 101 end] [expr {$centre + 1.0}] [expr {$core_left + 0.9 * $core_width}]] \
    [list [list dclk $centre]] \
    [spread {drst_n scan_mode} [expr {$centre - 0.6}] [expr {$centre - 0.3}]] \
    [spread {scan_en rrst_n} [expr {$centre + 0.3}] [expr {$centre + 0.6}]]]
set chains $::env(SCAN_CHAINS)
for {set c 0} {$c < $chains} {incr c} {
    set column [expr {$core_width / (2 * $chains)}]
    lappend south [list "scan_in\[$c\]" [expr {$core_left + (2 * $c + 0.5) * $column}]]
    lappend south [list "scan_out\[$c\]" [expr {$core_left + (2 * $c + 1.5) * $column}]]
}
place_edge south M5 $south 2 $strap_spans

# North: decisions over the same span as the samples, so that each symbol's
# decision stands above its sample
set decisions [concat [bus dec_data 50] dec_valid]
place_edge north M5 [spread $decisions [expr {$core_left + 0.1 * $core_width}] [expr {$core_left + 0.9 * $core_width}]] 2 $strap_spans

# West and east: the ring at the band's height, 7 tracks apart, with rclk
# below ring_in_valid
set ring_centre [expr {$core_bottom + $::env(TILE_RING_HEIGHT) * $core_height}]
set ring_pitch [expr {7 * [lindex [track_grid M4] 0]}]
set ring_bottom [expr {$ring_centre - 17 * $ring_pitch}]
set ring_top [expr {$ring_centre + 16 * $ring_pitch}]
place_edge west M4 [spread [concat rclk ring_in_valid [bus ring_in_data 32]] $ring_bottom $ring_top] 1
place_edge east M4 [spread [concat ring_out_valid [bus ring_out_data 32]] [expr {$ring_bottom + $ring_pitch}] $ring_top] 1
