# Leakage recovery on a routed level: Vt swaps by slack, one mode a session
#
# The sign-off SDC procedures refuse a second mode's port delays in one session.
# The functional session therefore chooses the swaps (ECO_SWAPS empty), and
# the shift session takes them as one round and gives back any that break
# its own paths.

set mode $::env(ECO_MODE)
set out $::env(ECO_OUT)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
file mkdir $out
set started [clock milliseconds]
set check [expr {[info exists ::env(ECO_CHECK)] ? $::env(ECO_CHECK) : ""}]
set log [open $out/eco_$mode$check.log w]

proc note {text} {
    global log started
    set line "[format %6.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s  $text"
    puts $line
    puts $log $line
    flush $log
}

# Layout and libraries
foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach corner {SS FF} {
    foreach lib $::env(ECO_LIBS_$corner) { read_liberty $lib }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
note "read [llength [$block getInsts]] instances from $::env(ECO_DEF)"

# Scenes: the mode at SS and FF, on sign-off's parasitics of each corner
read_spef -name ss $::env(ECO_SPEF_SS)
read_spef -name ff $::env(ECO_SPEF_FF)
set_mode $mode
define_scene ${mode}_ss -mode $mode -liberty $::env(ECO_LIBS_SS) -spef ss
define_scene ${mode}_ff -mode $mode -liberty $::env(ECO_LIBS_FF) -spef ff
set ::clock_tree_built 1
read_sdc -mode $mode $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Slack without the common-path credit
# The floors hold the slack without that credit, the stricter reading. The
# tile's view gives the top a minimum period for dclk, which must stay
# within the clock: 938.6 ps so (eco-lane-4), 952.1 ps where the ECO kept
# 15 ps with the credit (eco-lane-2).
set sta_crpr_enabled 0
set scenes [list ${mode}_ss ${mode}_ff]

proc worst {path_delay scene} {
    expr {[worst_slack -$path_delay -scene $scene]}
}

# Check of a finished ECO in a fresh session: the ECO's layout against the
# floors that its own session kept. The swap sessions time the swapped cells
# incrementally, and only a layout read afresh shows what sign-off will see.
if {$check ne ""} {
    set floors [open $out/figures_$mode.txt]
    set failed 0
    set report [open $out/check_$mode.txt w]
    foreach line [split [string trim [read $floors]] \n] {
        if {![regexp {^floor_(setup|hold)_(\S+)_ps (\S+)$} $line -> kind scene limit]} continue
        # A fresh read may differ from the swap session's incremental
        # timing by hundredths of a ps, which fails a floor that is the
        # closed layout's own slack (setup at SS, by under 0.1 ps, in
        # eco-lane-3).
        set slack [worst [dict get {setup max hold min} $kind] $scene]
        set verdict [expr {$slack >= $limit - 0.1 ? "met" : "missed"}]
        if {$verdict eq "missed"} { set failed 1 }
        puts $report [format "%s %s %.2f ps, floor %.2f ps, %s" $kind $scene $slack $limit $verdict]
    }
    close $floors
    puts $report "check [expr {$failed ? "FAIL" : "PASS"}]"
    close $report
    note "check of $::env(ECO_DEF): [expr {$failed ? "FAIL" : "PASS"}]"
    close $log
    exit $failed
}

# Floors: the margin, or the closed design's own slack where that is lower
set floor [dict create]
foreach scene $scenes {
    set setup [worst max $scene]
    set hold [worst min $scene]
    note "closed $scene setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
    dict set floor $scene max [expr {[string match *_ss $scene] ? min($setup, $setup_margin) : min($setup, 0.0)}]
    dict set floor $scene min [expr {min($hold, $hold_margin)}]
}

proc electrical_count {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set electrical_floor [electrical_count]
note "closed slew and capacitance violations: $electrical_floor"

# Flavour twins
# A swap keeps the instance's place and wires, so the twin must have the same
# size and exactly the same pin shapes; masters that differ are never used.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

# Full and half adders, majority gates and XOR/XNOR keep their flavour:
# their arcs differ between the kit's SS and FF libraries (or run from one
# output to another), and after replace_cell the session timed them up to
# 28 ps better than a fresh session did.
set db [ord::get_db]
set up [dict create SL L L R]
set twin [dict create]
set mismatched {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} continue
        if {[regexp {^(FA|HA|MAJ|XOR|XNOR)} $base]} continue
        set other [$db findMaster ${base}_ASAP7_75t_[dict get $up $vt]]
        if {$other eq "NULL"} continue
        if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
            || [pin_shapes $other] ne [pin_shapes $master]} {
            lappend mismatched $name
            continue
        }
        dict set twin $name [$other getName]
    }
}
note "flavour twins with equal footprints and pin shapes: [dict size $twin], differing: [llength $mismatched] $mismatched"

# Clock network
# Every cell with a pin on a clock net keeps its flavour: the tree's buffers,
# the clock gates, the test clock mux and the registers' clock pins.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}

set candidates {}
set on_clock 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![dict exists $twin [$master getName]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set clocked 1; break }
    }
    if {$clocked} { incr on_clock; continue }
    lappend candidates [$inst getName]
}
note "clock nets [dict size $clock_nets], cells kept on them $on_clock, candidates [llength $candidates]"

# Raw resets into the tiles
# A tile's view times its reset pins as data against its clock, with the
# tile's own insertion, since the view cannot carry the constraints'
# -ignore_clock_latency. Through the views these paths showed 250 to 510 ps
# more slack than flat timing, and the top's ECO slowed the drst_n buffers
# to u_lane7 from +158.9 to -48.9 ps in flat timing (eco-top-4). So every
# cell ahead of these pins keeps its flavour.
set keep_patterns [expr {[info exists ::env(ECO_KEEP_FANIN)] ? $::env(ECO_KEEP_FANIN) : ""}]
if {[llength $keep_patterns]} {
    set keep_pins [get_pins -quiet $keep_patterns]
    if {![llength $keep_pins]} { error "ECO_KEEP_FANIN matches no pin: $keep_patterns" }
    set keep [dict create]
    foreach cell [get_fanin -to $keep_pins -only_cells -flat] { dict set keep [get_full_name $cell] 1 }
    set before [llength $candidates]
    set candidates [lmap name $candidates { if {[dict exists $keep $name]} continue; set name }]
    note "cells ahead of [llength $keep_pins] pins ($keep_patterns): [dict size $keep], taken from the candidates [expr {$before - [llength $candidates]}], candidates [llength $candidates]"
}

# Worst setup slack through a cell, at its outputs
proc cell_slack {name} {
    set slack 1e30
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "output"} continue
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}

proc swap {name master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Failing endpoints of a scene below its floor, each as its slack and the
# cells that set its delay: those on the path from the endpoint back, then
# the side loads of its nets, whose input pins a swap also changes
proc failing_paths {scene path_delay limit} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes [get_scenes $scene] \
                          -slack_max $limit -group_path_count 2000 -endpoint_path_count 1] {
        set cells {}
        set loads {}
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} { lappend cells [get_full_name $cell] }
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -quiet -of_objects $load]
                    if {$cell ne ""} { lappend loads [get_full_name $cell] }
                }
            }
        }
        lappend paths [list [sta::time_sta_ui [$path_end slack]] [concat $cells $loads]]
    }
    return $paths
}

proc clean {} {
    global scenes floor electrical_floor
    foreach scene $scenes {
        foreach path_delay {max min} {
            if {[worst $path_delay $scene] < [dict get $floor $scene $path_delay]} { return 0 }
        }
    }
    expr {[electrical_count] <= $electrical_floor}
}

# Give back swaps of a round (name -> master before it) until the level is
# clean. The round is ordered by slack, least first. On each failing path
# the round's swaps go back, counting 2 ps for each (a stage at SS loses 1
# to 5 ps from LVT to RVT), until they cover the shortfall; after 20 passes
# every swap of the round on a failing path goes back. A cell given back is
# locked for the rest of the run. Returns what is kept.
proc settle {round} {
    global scenes floor locked electrical_floor
    set given_back 0
    for {set pass 0} {$pass < 40 && [dict size $round] > 0 && ![clean]} {incr pass} {
        set reverted 0
        foreach scene $scenes {
            foreach path_delay {max min} {
                set limit [dict get $floor $scene $path_delay]
                if {[worst $path_delay $scene] >= $limit} continue
                foreach path [failing_paths $scene $path_delay $limit] {
                    lassign $path slack cells
                    set shortfall [expr {$limit - $slack + 0.5}]
                    set gain 0.0
                    foreach name $cells {
                        if {![dict exists $round $name]} continue
                        swap $name [dict get $round $name]
                        dict unset round $name
                        dict set locked $name 1
                        incr reverted
                        set gain [expr {$gain + 2.0}]
                        if {$pass < 20 && $gain >= $shortfall} break
                    }
                }
            }
        }

        # Where none of the round's swaps lies on or beside a failing path, or
        # a weaker twin breaks a slew or load limit, the half of the round
        # with the least slack goes back
        set electrical [electrical_count]
        if {$reverted == 0 || $electrical > $electrical_floor} {
            set names [dict keys $round]
            set half [lrange $names 0 [expr {([llength $names] - 1) / 2}]]
            note "  $reverted given back on the failing paths, $electrical slew and load violations:\
                  [llength $half] of the round's [llength $names] swaps with the least slack go back"
            foreach name $half {
                swap $name [dict get $round $name]
                dict unset round $name
                dict set locked $name 1
                incr reverted
            }
        }
        incr given_back $reverted
    }
    if {![clean]} { note "  still short after 40 passes" }
    return [list $round $given_back]
}

proc summary {} {
    global scenes
    join [lmap scene $scenes {
        format "%s setup %.1f hold %.1f" $scene [worst max $scene] [worst min $scene]
    }] ", "
}

# Rounds
# The functional session swaps every free cell whose slack stands that far
# above the setup margin, in falling steps. The shift session takes the
# functional session's swaps as one round.
set swapped [dict create]
set locked [dict create]
if {$::env(ECO_SWAPS) eq ""} {
    set thresholds {400 250 160 110 80 60 45 35 25 18 12 8 4}
} else {
    set thresholds given
}
foreach threshold $thresholds {
    set round [dict create]
    if {$threshold eq "given"} {
        set file [open $::env(ECO_SWAPS)]
        foreach line [split [string trim [read $file]] \n] {
            lassign $line name before after
            set master [get_property [get_cells $name] ref_name]
            if {$master ne $before} { error "$name is $master in the closed layout, not $before" }
            dict set round $name $master
            swap $name $after
        }
        close $file
    } else {
        set chosen {}
        foreach name $candidates {
            if {[dict exists $locked $name]} continue
            set master [get_property [get_cells $name] ref_name]
            if {![dict exists $twin $master]} continue
            set slack [cell_slack $name]
            if {$slack < $setup_margin + $threshold} continue
            lappend chosen [list $name $master $slack]
        }
        foreach choice [lsort -real -index 2 $chosen] {
            lassign $choice name master
            dict set round $name $master
            swap $name [dict get $twin $master]
        }
    }
    set tried [dict size $round]
    lassign [settle $round] round given_back
    dict for {name master} $round {
        set now [get_property [get_cells $name] ref_name]
        if {[dict exists $swapped $name]} {
            dict set swapped $name [list [lindex [dict get $swapped $name] 0] $now]
        } else {
            dict set swapped $name [list $master $now]
        }
    }
    note "round $threshold: tried $tried, kept [dict size $round], given back $given_back, swapped so far [dict size $swapped]; [summary]"
}

# Results
set file [open $out/swaps_$mode.txt w]
dict for {name masters} $swapped { puts $file "$name [join $masters { }]" }
close $file

set figures [open $out/figures_$mode.txt w]
foreach scene $scenes {
    puts $figures "setup_${scene}_ps [format %.1f [worst max $scene]]"
    puts $figures "hold_${scene}_ps [format %.1f [worst min $scene]]"
    puts $figures "floor_setup_${scene}_ps [format %.3f [dict get $floor $scene max]]"
    puts $figures "floor_hold_${scene}_ps [format %.3f [dict get $floor $scene min]]"
}
puts $figures "swapped_cells [dict size $swapped]"
puts $figures "slew_cap_violations [electrical_count]"
puts $figures "run_time_s [expr {([clock milliseconds] - $started) / 1000}]"
puts $figures "clean [clean]"
close $figures

write_def $out/$mode.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$mode.v
note "wrote $out/$mode.def and $mode.v"
close $log
