# Before the clock tree: dclk's trunk and tile tree, and the nets that the
# tree builder takes on

# The flow sources this file inside a procedure, and the step after the tree
# reads these.
global top_srams top_tree_cells top_trunk_nets

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc centre_x {iterm} {
    set box [$iterm getBBox]
    expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Clock network cells in LVT
# The clock gates and the test clock mux come from the RTL in RVT. They sit
# in the tree ahead of the registers they clock, so they take the tree's
# threshold, and repairs leave them alone once they are wired.
set clock_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICGx*_ASAP7_75t_R $name] && [$inst getName] ne "u_rclk_mux.u_mux"} continue
    set lvt [$db findMaster [regsub {_R$} $name _L]]
    if {$lvt ne "NULL" && [$inst swapMaster $lvt]} { lappend clock_cells $inst }
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, ahead
# of the registers that write and read them. They are taken off dclk here
# and hung on the register tree once it is built (clock_tree_done.tcl).
set top_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    [$inst findITerm clk] disconnect
    lappend top_srams [$inst getName]
}

# dclk's sinks by kind: the tile pins, and every other load, which goes on
# the register tap
set dclk [[$block findBTerm dclk] getNet]
set tile_pins [dict create]
set register_loads {}
set test_loads {}
foreach iterm [$dclk getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
        regexp {^u_lane([0-7])$} [$inst getName] -> lane
        dict set tile_pins $lane $iterm
    } elseif {[$inst getName] eq "u_rclk_mux.u_mux"} {
        lappend test_loads $iterm
    } else {
        lappend register_loads $iterm
    }
}
if {[dict size $tile_pins] != 8} { error "clock tree: [dict size $tile_pins] tile dclk pins, not 8" }

# Tree cells
# Each cell of the trunk and the tile tree is placed by hand along the upper
# rows of the feeder strip, above the feeder fences, and drives a net of its
# name with _net added, since a netlist can't give a cell and a net one name.
set top_tree_cells {}
set tree_y $::env(TOP_CLOCK_TREE_Y)
proc tree_cell {name master x y input} {
    global top_tree_cells
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend top_tree_cells $name
    return $net
}

# Binary tree over the tile pins
# Each node stands at the middle of the two nodes or pins below it, so
# every branch to a tile pin has the same length.
set level3 [lmap lane {0 1 2 3 4 5 6 7} { centre_x [dict get $tile_pins $lane] }]
set level2 [lmap {a b} $level3 { expr {($a + $b) / 2} }]
set level1 [lmap {a b} $level2 { expr {($a + $b) / 2} }]
set centre [expr {([lindex $level1 0] + [lindex $level1 1]) / 2}]

# Trunk
# From the port at the southwest corner along the feeder strip to the row's
# centre, a repeater every TOP_TRUNK_STEP um
set port_x [centre_x [lindex [[$block findBTerm dclk] getBPins] 0]]
set steps [expr {int(ceil(($centre - $port_x) / $::env(TOP_TRUNK_STEP)))}]
set net $dclk
for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$port_x + 1.0 + $step * ($centre - $port_x) / $steps}]
    set net [tree_cell dclk_trunk_$step $::env(TOP_TRUNK_CELL) $x $tree_y $net]
}
set trunk_end $net

set centre_net [tree_cell dclk_centre $::env(TOP_CENTRE_CELL) $centre $tree_y $trunk_end]
set half_nets [lmap x $level1 side {0 1} {
    tree_cell dclk_half_$side $::env(TOP_TRUNK_CELL) $x $tree_y $centre_net
}]
set quarter_nets {}
foreach x $level2 quarter {0 1 2 3} {
    lappend quarter_nets [tree_cell dclk_quarter_$quarter $::env(TOP_TRUNK_CELL) $x $tree_y \
        [lindex $half_nets [expr {$quarter / 2}]]]
}

# Tile pins onto their quarter's net
dict for {lane iterm} $tile_pins {
    $iterm disconnect
    $iterm connect [lindex $quarter_nets [expr {$lane / 2}]]
}

# Register tap
# The top's registers, clock gates, reset synchronizer and the test clock
# mux hang on one net that leaves the end of the trunk beside the centre
# node. The tree builder makes their tree from it.
set register_net [tree_cell dclk_registers $::env(TOP_TRUNK_CELL) [expr {$centre + 2.0}] $tree_y $trunk_end]
foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $register_net
}

# Test clock tap
# In test mode the mux drives the ring root and the eight tiles' rclk pins
# from dclk, a tree of about 210 ps across the die. The tile's own mux then
# clocks its ring node from its dclk pin, but the tile's timing view times
# the ring pins, the resets and the scan ports of those flops against its
# rclk pin. So the mux takes dclk straight from the port, and the tiles' rclk
# pins see dclk about when their dclk pins do. Fed from the centre, they saw
# it 260 ps later, and the shift mode's hold repair padded the raw resets
# until they missed their functional bound in flat timing. On the register
# tap, the tree builder balanced the top's registers against the mux's
# branch and put them 190 ps behind the tiles.
set mux_box [[$block findInst u_rclk_mux.u_mux] getBBox]
set mux_x [expr {double([$mux_box xMin]) / $dbu}]
set mux_y [expr {double([$mux_box yMin]) / $dbu}]
set port_box [[lindex [[$block findBTerm dclk] getBPins] 0] getBBox]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set run [expr {abs($mux_x - $port_x) + abs($mux_y - $port_y)}]
set test_steps [expr {max(1, int(ceil($run / $::env(TOP_TRUNK_STEP))))}]
set test_net $dclk
for {set step 0} {$step < $test_steps} {incr step} {
    set share [expr {($step + 0.5) / $test_steps}]
    set x [expr {$port_x + 1.0 + $share * ($mux_x - $port_x)}]
    set y [expr {$port_y + $share * ($mux_y - $port_y)}]
    set test_net [tree_cell dclk_test_$step $::env(TOP_TRUNK_CELL) $x $y $test_net]
}
foreach iterm $test_loads {
    $iterm disconnect
    $iterm connect $test_net
}

# Ring registers' tap
# The test clock mux drives the tiles' rclk pins and the top's own rclk
# registers (ring root, ring return, capture word). The top's registers get
# a branch of their own, whose tree the builder brings near the other
# registers' time in shift mode (clock_tree_done.tcl checks it), while the
# tiles' rclk pins stay where they are.
set mux_net [[[$block findInst u_rclk_mux.u_mux] findITerm Y] getNet]
set ring_loads {}
foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "dfe_lane"} continue
    lappend ring_loads $iterm
}
set ring_buffer [odb::dbInst_create $block [$db findMaster $::env(TOP_TRUNK_CELL)] rclk_registers]
$ring_buffer setLocation [um [expr {$mux_x + 2.0}]] [um $mux_y]
$ring_buffer setPlacementStatus PLACED
[$ring_buffer findITerm A] connect $mux_net
set ring_net [odb::dbNet_create $block rclk_registers_net]
$ring_net setSigType CLOCK
[$ring_buffer findITerm Y] connect $ring_net
foreach iterm $ring_loads {
    $iterm disconnect
    $iterm connect $ring_net
}
puts "Ring registers' tap: [llength $ring_loads] loads"

# Scan output cells
# Each top chain's scan_en gate and port buffer go beside their port at the
# southwest corner. Placed with the chain, the kept buffers drove up to
# 320 um of wire to the ports, with 615 ps of slew. From here the long net
# is the last flop's, which the repairs may buffer.
for {set chain 0} {$chain < 8} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    foreach name [list scan_out_gate_$chain scan_out_buffer_$chain] {
        set inst [$block findInst $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Legal places, then fixed
# The router gets the trunk and tile tree on M6 and M7 at double width and
# spacing, and repairs leave the cells and nets as they are. The register
# tap stays open for the balance after the tree.
detailed_placement
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $top_tree_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    if {$name ne "dclk_registers"} { $inst setDoNotTouch 1 }
    assign_ndr -ndr clock_trunk -net ${name}_net
}
set top_trunk_nets [lmap name [lsearch -all -inline -not -exact $top_tree_cells dclk_registers] { string cat $name _net }]
source $::env(TOP_TOOL_HOOKS)/top_clock_trunk.tcl
set_dont_touch [get_nets [concat dclk $top_trunk_nets]]
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "Clock trunk: $steps repeaters from x [format %.1f $port_x] to the centre at x [format %.1f $centre], [llength $top_tree_cells] cells in all"

# Gated trees first
# The nets behind the clock gates and the test clock mux get their trees
# here, so that the tree of the register tap, which the flow builds next,
# balances its direct registers against the time behind each gate. The
# builder leaves a net behind a gate alone unless it is named.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend gated_nets [[[[$block findInst u_rclk_mux.u_mux] findITerm Y] getNet] getName] rclk_registers_net
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUF_LIST)
set ::env(CTS_ARGS) [list -clk_nets {dclk_registers_net rclk} -buf_list $::env(CTS_BUF_LIST)]
