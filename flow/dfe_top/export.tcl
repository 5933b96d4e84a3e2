# Placed top: setup repair and timing at the slow corner, figures, and the
# layout and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
estimate_parasitics -placement

# Setup repair
# The long wires of the capture buffer's lane select and of the reset only
# get their repeaters sized here. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup
detailed_placement
estimate_parasitics -placement

set out $::env(TOP_BUILD)
file mkdir $out/place

# Timing
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/place/setup_paths.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/place/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place/electrical.txt
report_tns > $out/place/tns.txt
check_setup -verbose > $out/place/check_setup.txt

# The worst path of each interface of the tiles, the ports and the SRAMs
set interfaces [open $out/place/interfaces.txt w]
foreach {name option objects} {
    fe_to_feeder      -from    {get_ports {fe_data[*] fe_valid[*]}}
    feeder_to_tiles   -to      {get_pins {u_lane*/smp_*}}
    tiles_to_output   -from    {get_pins {u_lane*/dec_*}}
    output_to_fec     -to      {get_ports {fec_data[*] fec_valid[*]}}
    into_capture      -to      {get_pins {u_capture.sample_data*/D u_capture.word_data*/D}}
    into_srams        -to      {get_pins {u_capture.u_sram*.u_macro/*}}
    out_of_srams      -from    {get_pins {u_capture.u_sram*.u_macro/*}}
    ring_hops         -through {get_pins {u_lane*/ring_*}}
    tile_resets       -to      {get_pins {u_lane*/drst_n u_lane*/rrst_n}}
} {
    set path [lindex [find_timing_paths $option [{*}$objects] -path_delay max] 0]
    puts $interfaces [format "%-18s %8.1f" $name [get_property $path slack]]
}
close $interfaces

# Figures
# Cells are the top's own, without taps; the utilization counts them against
# the core less the tiles and SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]
set figures [open $out/place/figures.txt w]
puts $figures "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $figures "cells $cells"
puts $figures "cell_area_um2 [format %.2f $cell_area]"
puts $figures "die_um [format {%.3f x %.3f} [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]"
puts $figures "utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
close $figures

# Layout and netlist
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v
