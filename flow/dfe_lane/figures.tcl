# Figures and timing reports of a stage, into LEVEL_BUILD/STAGE

proc tile_figures {stage} {
    set out $::env(LEVEL_BUILD)/$stage
    file mkdir $out

    report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
    report_clock_latency -digits 1 > $out/clock_latency.txt
    report_clock_skew -digits 1 > $out/clock_skew.txt
    report_clock_skew -hold -digits 1 >> $out/clock_skew.txt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set by_vt [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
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
    puts $figures "cells $cells"
    dict for {vt count} $by_vt {
        puts $figures "cells_${vt}vt_pct [format %.1f [expr {100.0 * $count / $cells}]]"
    }
    puts $figures "cell_area_um2 [format %.2f $cell_area]"
    puts $figures "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
    close $figures
}
