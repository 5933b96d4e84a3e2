# Placed tile: timing at the slow corner, and the layout and netlists that
# the checks read

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
estimate_parasitics -placement

set out $::env(LEVEL_BUILD)
file mkdir $out/place

# Timing
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/place/setup_paths.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/place/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place/electrical.txt
report_failing_paths -format tsv -slack_max 50 -file $out/place/near_critical.tsv

# Congestion, from a trial global route of a copy
set routable [check_routability -report_file $out/place/congestion.rpt]

# Figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set figures [open $out/place/figures.txt w]
puts $figures "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $figures "cells $cells"
puts $figures "cell_area_um2 [format %.2f $cell_area]"
puts $figures "core_area_um2 [format %.2f $core_area]"
puts $figures "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
puts $figures "routable $routable"
close $figures

# Layout and netlist
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v

# The netlist for the equivalence check, without the scan outputs, which
# the RTL ties to 0
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells {TAPCELL*} $out/placed_noscan.v
source [file join [file dirname [info script]] gates.tcl]
