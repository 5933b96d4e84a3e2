# After the clock tree: registers balanced to the tiles, the SRAMs on the
# register tree, port budgets from the built tree, then repair

global top_srams
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The top's registers are to meet the tiles' mean register arrival at SS.
# Where they come early, delay cells go in ahead of the register tap, one at
# a time, each driving only the next one's input. From this estimate to the
# routed layout the top's registers move about 20 ps earlier against the
# tiles' (21.1 and 18.5 ps in reset-top-5 and reset-top-8), so the
# target lies TOP_BALANCE_OFFSET after the tiles' mean. Balanced to the mean
# itself, the routed top's registers came 36 ps ahead of the tiles'
# (top-route-12), and flat skew reached 91 ps. A cell goes in only while it
# brings the registers nearer the target, that is while they are more than
# half a cell's delay early (the first cell's delay is taken as
# TOP_BALANCE_STEP). Every cell past that costs hold padding at the ports
# and at the tiles' outputs: a fourth cell left the routed top's registers
# 17.9 ps after the tiles' (reset-top-8), and without it they came 7.5 ps
# ahead, with 317 fewer hold buffers (reset-top-9).
# The SDC is read with the built tree only afterwards, since its port delays
# refer to the registers' mean arrival.
set ::clock_tree_built 1
set tile_mean [tile_register_arrival ss $::env(TOP_TILE_LIB_SS)]
set top_mean [mean_clock_arrival dclk ss]
puts [format "Balance: the tiles' registers at %.1f ps, the top's at %.1f ps (SS)" $tile_mean $top_mean]
set tap [$block findInst dclk_registers]
set feed [[$tap findITerm A] getNet]
unset_dont_touch [get_nets [$feed getName]]
set load [get_pins dclk_registers/A]
set box [$tap getBBox]
set cell_delay $::env(TOP_BALANCE_STEP)
for {set step 0} {$tile_mean + $::env(TOP_BALANCE_OFFSET) - $top_mean > $cell_delay / 2.0 && $step < 8} {incr step} {
    set net [get_nets -of_objects $load]
    set cell [insert_buffer -net [get_full_name $net] -buffer_cell $::env(TOP_BALANCE_CELL) -load_pins $load \
        -buffer_name dclk_balance_$step -net_name dclk_balance_net_$step \
        -location [list [expr {double([$box xMin]) / $dbu - 1.0 - $step}] [expr {double([$box yMin]) / $dbu}]]]
    set load [get_pins [get_full_name $cell]/A]
    estimate_parasitics -placement
    set before $top_mean
    set top_mean [mean_clock_arrival dclk ss]
    set cell_delay [expr {$top_mean - $before}]
    puts [format "Balance: delay cell %d, the top's registers at %.1f ps" [expr {$step + 1}] $top_mean]
}
set_dont_touch [get_nets [$feed getName]]
puts [format "Balance: the top's registers are %.1f ps after the tiles', against a target of %.1f ps" \
    [expr {$top_mean - $tile_mean}] $::env(TOP_BALANCE_OFFSET)]

# SRAM clocks
# Each facing pair of SRAMs gets a buffer in the channel between its clock
# pins, fed from the net of the register tree that brings the pins nearest
# TOP_SRAM_CLOCK_LEAD before the registers' mean. An SRAM asks 50 ps of hold
# at its inputs, and the earlier clock gives part of that without delay
# cells; its setup and read paths have room for it.
set tree_nets {}
set frontier [list [$block findNet dclk_registers_net]]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        lappend tree_nets [list $out $inst [pin_arrival [$inst getName]/Y ss]]
        lappend frontier $out
    }
}
set target [expr {$top_mean - $::env(TOP_SRAM_CLOCK_LEAD)}]
set pairs [dict create]
foreach name $top_srams {
    regexp {u_sram[01]_(low|high)} $name -> half
    dict lappend pairs $half $name
}
dict for {half names} $pairs {
    set pins [lmap name $names { [$block findInst $name] findITerm clk }]
    set xs [lmap pin $pins { expr {double([[$pin getBBox] xMin]) / $dbu} }]
    set ys [lmap pin $pins { expr {double([[$pin getBBox] yMin]) / $dbu} }]
    set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_CELL)] dclk_srams_$half]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block dclk_srams_${half}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }

    # Candidates nearest the target by their driver's arrival are tried,
    # and the one that brings the pins nearest it is kept. Where none within
    # the reach comes within TOP_SRAM_CLOCK_TOLERANCE of the target, the
    # reach grows by its own length, up to four times: in one tree every
    # net within 80 um of the pairs was a late leaf net, and the SRAMs were
    # clocked 68 ps after the target (reset-top-6); with the wider reach the
    # same tree took them 20 and 34 ps after it, and the routed top had 946
    # fewer hold buffers (reset-top-7).
    set best {}
    set input [$buffer findITerm A]
    for {set reach $::env(TOP_SRAM_CLOCK_REACH)} {$reach <= 4 * $::env(TOP_SRAM_CLOCK_REACH)} {incr reach $::env(TOP_SRAM_CLOCK_REACH)} {
        set candidates {}
        foreach item $tree_nets {
            lassign $item feed driver arrival
            set box [$driver getBBox]
            set distance [expr {abs(double([$box xMin]) / $dbu - $x) + abs(double([$box yMin]) / $dbu - $y)}]
            if {$distance > $reach} continue
            lappend candidates [list [expr {abs($arrival + 30.0 - $target)}] $feed]
        }
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
            set feed [lindex $candidate 1]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $feed
            estimate_parasitics -placement
            set reached [expr {([pin_arrival [lindex $names 0]/clk ss] + [pin_arrival [lindex $names 1]/clk ss]) / 2}]
            if {![llength $best] || abs($reached - $target) < [lindex $best 0]} {
                set best [list [expr {abs($reached - $target)}] $feed $reached]
            }
        }
        if {[llength $best] && [lindex $best 0] <= $::env(TOP_SRAM_CLOCK_TOLERANCE)} break
        puts [format "SRAM clock: %s pair, none within %d um comes within %.0f ps of the target" $half $reach $::env(TOP_SRAM_CLOCK_TOLERANCE)]
    }
    if {![llength $best]} { error "SRAM clock: no net of the register tree within [expr {4 * $::env(TOP_SRAM_CLOCK_REACH)}] um of ($x, $y)" }
    lassign $best gap feed reached
    $input disconnect
    $input connect $feed
    $buffer setDoNotTouch 1
    puts [format "SRAM clock: %s pair on %s, at %.1f ps (SS) against %.1f ps" $half [$feed getName] $reached $target]
}
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree, both modes
top_modes
estimate_parasitics -placement

# Test clock alignment
# In shift mode the test clock mux clocks the top's ring registers from the
# dclk port. The chains interleave them with dclk registers, so that no scan
# hop joins two rclk registers, which the functional mode would hold to
# rclk's 200 ps of uncertainty. On one tree with the tiles' rclk pins they
# came 100 ps (FF) ahead of the other registers, and each hop from a ring
# register took up to eight hold buffers (top-route-10). On the branch of
# their own they come within 11 ps of the others (top-route-11c). Should they
# come earlier than TOP_TEST_CLOCK_TOLERANCE, delay cells go in ahead of the
# branch until they meet the others' mean arrival in shift mode at SS.
proc clock_sinks {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        }
    }
    return $found
}

proc mean_arrival {pins scene} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [pin_arrival $pin $scene]}] }
    expr {$total / [llength $pins]}
}

set ring_pins [clock_sinks [$block findNet rclk_registers_net]]
set register_pins {}
set count 0
foreach pin [clock_sinks [$block findNet dclk_registers_net]] {
    if {[incr count] % 8 == 0} { lappend register_pins $pin }
}
set register_mean [mean_arrival $register_pins shift_ss]
set ring_mean [mean_arrival $ring_pins shift_ss]
puts [format "Test clock: %d ring registers at %.1f ps, the others at %.1f ps (shift, SS)" \
    [llength $ring_pins] $ring_mean $register_mean]
set ring_tap [$block findInst rclk_registers]
set load [get_pins rclk_registers/A]
set box [$ring_tap getBBox]
for {set step 0} {$register_mean - $ring_mean > $::env(TOP_TEST_CLOCK_TOLERANCE) && $step < 12} {incr step} {
    set net [get_nets -of_objects $load]
    set cell [insert_buffer -net [get_full_name $net] -buffer_cell $::env(TOP_BALANCE_CELL) -load_pins $load \
        -buffer_name rclk_balance_$step -net_name rclk_balance_net_$step \
        -location [list [expr {double([$box xMin]) / $dbu - 1.0 - $step}] [expr {double([$box yMin]) / $dbu}]]]
    set load [get_pins [get_full_name $cell]/A]
    estimate_parasitics -placement
    set ring_mean [mean_arrival $ring_pins shift_ss]
    puts [format "Test clock: delay cell %d, the ring registers at %.1f ps" [expr {$step + 1}] $ring_mean]
}
foreach inst [$block getInsts] {
    if {[string match rclk_balance_* [$inst getName]] || [$inst getName] eq "rclk_registers"} { $inst setDoNotTouch 1 }
}
detailed_placement
estimate_parasitics -placement
top_figures cts_tree

repair_timing_helper -setup

# Hold, with the HB delay cells, which the platform's bar on weak cells also
# holds. They are barred again afterwards, since setup and area repairs
# would take them for small plain buffers.
#
# The front-end inputs' paths into the feeder registers are short, and their
# hold rests on the feeder registers' clock against the ports' reference
# register, which the tree's gated branches spread by some 50 ps and which
# the estimates here don't place well: padded here to the flow's margin,
# 931 of the 1,616 ended 40 to 60 ps over hold at FF in the routed top
# (reset-top-9),
# where the repair on the extracted wires keeps 10 ps. Their minimum delay
# is raised by TOP_FRONT_END_HOLD_CREDIT for this repair alone, so that
# these paths are padded here only where they miss by more than that, and
# otherwise on the global routes and on the extracted wires: 334 then
# ended 40 to 60 ps over, and the top had 421 fewer cells (reset-top-10).
set front_end [get_ports {fe_data[*] fe_valid[*]}]
foreach mode {func shift} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival dclk] -min $::env(TOP_FRONT_END_HOLD_CREDIT) $front_end
}
set_mode func
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
foreach mode {func shift} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival dclk] -min 0 $front_end
}
set_mode func

# Hold cells on paths shared with the reset's long wires cost setup, which
# a second pass wins back
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_figures cts
