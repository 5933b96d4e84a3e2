# Figures and timing reports of a stage, into TOP_BUILD/STAGE

source [file join [file dirname [info script]] clock_arrival.tcl]

proc top_figures {stage} {
    set out $::env(TOP_BUILD)/$stage
    file mkdir $out

    report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
    report_clock_latency -digits 1 > $out/clock_latency.txt
    report_clock_skew -digits 1 > $out/clock_skew.txt
    report_clock_skew -hold -digits 1 >> $out/clock_skew.txt

    # Cells are the top's own, without taps and fill; the utilization counts
    # them against the core less the tiles and SRAMs
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set by_vt [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller] || [$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr by_vt $vt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    set figures [open $out/figures.txt w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts $figures "setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]"
        puts $figures "setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $name]]"
        puts $figures "hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]"
        puts $figures "hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $name]]"
    }

    # dclk at the top's registers, the tile pins and the tiles' registers
    foreach {scene lib} [list ss $::env(TOP_TILE_LIB_SS) ff $::env(TOP_TILE_LIB_FF)] {
        set pins [lmap pin [get_pins u_lane*/dclk] { pin_arrival [get_full_name $pin] $scene }]
        puts $figures "dclk_top_registers_${scene}_ps [format %.1f [mean_clock_arrival dclk $scene]]"
        puts $figures "dclk_tile_pins_${scene}_ps [format {%.1f to %.1f} [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]"
        puts $figures "dclk_tile_registers_${scene}_ps [format %.1f [tile_register_arrival $scene $lib]]"
        set srams [lmap pin [get_pins u_capture.*.u_macro/clk] { pin_arrival [get_full_name $pin] $scene }]
        puts $figures "dclk_srams_${scene}_ps [format {%.1f to %.1f} [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]"
    }

    puts $figures "cells $cells"
    dict for {vt count} $by_vt {
        puts $figures "cells_${vt}vt_pct [format %.1f [expr {100.0 * $count / $cells}]]"
    }
    puts $figures "cell_area_um2 [format %.2f $cell_area]"
    puts $figures "utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
    close $figures
}
