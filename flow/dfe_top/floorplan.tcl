# Top floorplan: tiles, SRAMs, strips, pins and scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Tiles
# u_lane0 stands at the west end of the row and every tile is upright.
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_lane"} continue
    if {![regexp {^u_lane([0-7])$} [$inst getName] -> lane]} {
        error "floorplan: unexpected tile [$inst getName]"
    }
    dict set tiles $lane $inst
}
if {[dict size $tiles] != 8} { error "floorplan: [dict size $tiles] tiles found, not 8" }
set tile_master [$db findMaster dfe_lane]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tile_y $::env(TOP_TILE_Y)
set tile_top [expr {$tile_y + $tile_height}]
proc tile_x {lane} { expr {$::env(TOP_TILE_X) + $lane * $::env(TOP_TILE_PITCH)} }

dict for {lane inst} $tiles {
    place_macro -macro_name [$inst getName] -location [list [tile_x $lane] $tile_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# SRAMs
# Two facing pairs north of the tiles, centred on the die. Each pair has the
# pin edges of its two macros towards the capture logic between them, so the
# west macro is mirrored (MY) and the east one upright; none is rotated,
# because their pins and supply stripes are on M4. The pair of the low halves
# (bits 127:0 of words 0 to 255 and 256 to 511) shares its write data and its
# read select, and so does the pair of the high halves.
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_sram([01])_(low|high)} [$inst getName] -> pair half]} {
        error "floorplan: unexpected SRAM [$inst getName]"
    }
    dict set srams $half$pair $inst
}
if {[dict size $srams] != 4} { error "floorplan: [dict size $srams] SRAMs found, not 4" }
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set capture_channel $::env(TOP_CAPTURE_CHANNEL)
set group_width [expr {4 * $sram_width + 2 * $capture_channel}]
set x [expr {round(($die_width - $group_width) / 2 / 0.432) * 0.432}]
set sram_y $::env(TOP_SRAM_Y)
foreach half {low high} {
    place_macro -macro_name [[dict get $srams ${half}0] getName] -location [list $x $sram_y] -orientation MY -exact
    set x [expr {$x + $sram_width + $capture_channel}]
    place_macro -macro_name [[dict get $srams ${half}1] getName] -location [list $x $sram_y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
}
dict for {name inst} $srams { $inst setPlacementStatus FIRM }

# Channels
# The plain channels between the tiles hold no cells: only the ring's hops
# between neighbours and the grid's straps cross them. The rows at the
# height of the tile row keep only their parts in the west and east margins,
# so the channels get neither rows nor taps.
set halo $::env(MACRO_ROWS_HALO_X)
set row_bottom [um [expr {$tile_y - $halo}]]
set row_top [um [expr {$tile_top + $halo}]]
set west_end [um [expr {[tile_x 0] - $halo}]]
set east_start [um [expr {[tile_x 7] + $tile_width + $halo}]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set x [$box xMin]
    set y [$box yMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL [expr {($west_end - $x) / $site_width}] $site_width
    set east [expr {$x + (($east_start - $x + $site_width - 1) / $site_width) * $site_width}]
    odb::dbRow_create $block ${name}_east $site $east $y $orient HORIZONTAL [expr {($x_end - $east) / $site_width}] $site_width
    incr cut
}
puts "Channels: $cut rows cut back to the margins"

# Scan flops
# Every plain flop becomes the scan flop of the same size and threshold,
# under the same name, with SE on scan_en. SI stays open until the chains are
# stitched after the first placement. Both flops have only QN, and QN = !D
# while SE is 0. The reset synchronizers' flops stay off the chains, because
# each of their stages must feed the next one and nothing else. odb swaps
# masters only between cells of the same pins, so each flop is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match {u_[dr]clk_reset.*} [$inst getName]]
        || ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
        lappend kept "[$inst getName] ([$master getName])"
        continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$twin eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]" }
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

# The flow writes the constraints with the objects that they name, and the
# exceptions on the old flops went with them, so they are read again.
read_sdc $::env(TOP_SDC)

# Strips
# The feeder registers of lane l are fenced under tile l, in the lower rows
# of the feeder strip. The rows above them stay open for the capture
# buffer's lane select, which reads every lane's feeder registers. The
# output registers of lane l are fenced over tile l along the north edge.
proc fence {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    return [llength $members]
}

# The cell that drives a net, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# A register with the one-input or two-input gate in front of its D pin,
# when that gate feeds nothing else
proc with_front_gate {flop} {
    set members [list $flop]
    set net [[$flop findITerm D] getNet]
    set gate [net_driver $net]
    if {$gate ne "NULL" && ![[$gate getMaster] isSequential] && [llength [$net getITerms]] == 2} {
        lappend members $gate
    }
    return $members
}

# A register with the inverter behind its QN pin that drives a port
proc with_port_inverter {flop} {
    set members [list $flop]
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match INV* [[$load getMaster] getName]]} continue
        if {[llength [[[$load findITerm Y] getNet] getBTerms]]} { lappend members $load }
    }
    return $members
}

set feeder {}
set output {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {[regexp {^u_feeder\.g_lane\[([0-7])\]\.} $name -> lane]
        || [regexp {^u_feeder\.feed_valid\[([0-7])\]} $name -> lane]} {
        dict lappend feeder $lane {*}[expr {$flop ? [with_front_gate $inst] : [list $inst]}]
    } elseif {[regexp {^u_output\.fec_data\[([0-9]+)\]} $name -> bit]} {
        dict lappend output [expr {$bit / 50}] {*}[with_port_inverter $inst]
    } elseif {[regexp {^u_output\.fec_valid\[([0-7])\]} $name -> lane]} {
        dict lappend output $lane {*}[with_port_inverter $inst]
    }
}

set feeder_top [expr {$core_bottom + $::env(TOP_FEEDER_FENCE)}]
set output_bottom [expr {$core_top - $::env(TOP_OUTPUT_FENCE)}]
for {set lane 0} {$lane < 8} {incr lane} {
    set left [tile_x $lane]
    set right [expr {$left + $tile_width}]
    set count [fence feeder$lane [list $left $core_bottom $right $feeder_top] [lsort -unique [dict get $feeder $lane]]]
    puts [format "Feeder strip of lane %d: %d cells, x %.3f to %.3f, y %.3f to %.3f" $lane $count $left $right $core_bottom $feeder_top]
    set count [fence output$lane [list $left $output_bottom $right $core_top] [lsort -unique [dict get $output $lane]]]
    puts [format "Output strip of lane %d: %d cells, y %.3f to %.3f" $lane $count $output_bottom $core_top]
}

# Reset synchronizer
# The dclk synchronizer's last stage resets every register of the top, from
# the feeder strip to the output strip and from the ring root to the east
# end, so it stands at the middle of the die, between the tile row and the
# SRAMs, and its tree reaches no further than half the row.
set members {}
foreach inst [$block getInsts] {
    if {[string match "u_dclk_reset.*" [$inst getName]]} { lappend members $inst }
}
set centre [expr {$die_width / 2}]
set box [list [expr {$centre - 6.48}] [expr {$tile_top + 2.16}] [expr {$centre + 6.48}] [expr {$sram_y - 2.16}]]
puts "Reset synchronizer: [fence dclk_reset $box $members] cells at the middle of the die"

# Pins
# Each lane's fe_* pins stand under the matching smp_* pins of its tile and
# its fec_* pins over the matching dec_* pins, so every feeder and output
# register lies on a straight line between its port and its tile. The scan
# pins of a lane's chains stand under the tile's own scan pins. dclk enters
# at the southwest corner with the test controls and the top's own chains
# beside it. The ring, rclk and the resets are on the west edge at the
# height of the tiles' ring pins.
proc pin_x {master pin} {
    set box [[$master findMTerm $pin] getBBox]
    expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc pin_y {master pin} {
    set box [[$master findMTerm $pin] getBBox]
    expr {double([$box yMin] + [$box yMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

for {set lane 0} {$lane < 8} {incr lane} {
    set left [tile_x $lane]
    place_pin -pin_name "fe_valid\[$lane\]" -layer M5 -location [list [expr {$left + [pin_x $tile_master smp_valid]}] 0] -force_to_die_boundary
    for {set bit 0} {$bit < 200} {incr bit} {
        set x [expr {$left + [pin_x $tile_master "smp_data\[$bit\]"]}]
        place_pin -pin_name "fe_data\[[expr {200 * $lane + $bit}]\]" -layer M5 -location [list $x 0] -force_to_die_boundary
    }
    for {set chain 0} {$chain < 12} {incr chain} {
        set port [expr {8 + 12 * $lane + $chain}]
        set x [expr {$left + [pin_x $tile_master "scan_in\[$chain\]"]}]
        place_pin -pin_name "scan_in\[$port\]" -layer M5 -location [list $x 0] -force_to_die_boundary
        set x [expr {$left + [pin_x $tile_master "scan_out\[$chain\]"]}]
        place_pin -pin_name "scan_out\[$port\]" -layer M5 -location [list $x 0] -force_to_die_boundary
    }
    place_pin -pin_name "fec_valid\[$lane\]" -layer M5 -location [list [expr {$left + [pin_x $tile_master dec_valid]}] $die_height] -force_to_die_boundary
    for {set bit 0} {$bit < 50} {incr bit} {
        set x [expr {$left + [pin_x $tile_master "dec_data\[$bit\]"]}]
        place_pin -pin_name "fec_data\[[expr {50 * $lane + $bit}]\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
    }
}

set corner_pins [list dclk scan_mode scan_en]
for {set chain 0} {$chain < 8} {incr chain} { lappend corner_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set x 3.0
foreach name $corner_pins {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 1.0}]
}

set ring_y [expr {$tile_y + [pin_y $tile_master ring_in_valid]}]
set west [list rrst_n drst_n rclk ring_in_valid]
for {set bit 0} {$bit < 32} {incr bit} { lappend west "ring_in_data\[$bit\]" }
lappend west ring_out_valid
for {set bit 0} {$bit < 32} {incr bit} { lappend west "ring_out_data\[$bit\]" }
set y [expr {$ring_y - 3 * 0.336}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 0.336}]
}
