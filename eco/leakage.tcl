# Leakage of a netlist at one corner, by flavour, from the kit's Liberty
#
# Hardened tiles are left out (their timing model holds no power); the
# SRAMs count with their Liberty's figure, which is an estimate.

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_LEVEL)
set scene [lindex [get_scenes] 0]

set leakage [dict create RVT 0.0 LVT 0.0 SLVT 0.0 SRAM 0.0]
set cells [dict create RVT 0 LVT 0 SLVT 0 SRAM 0]
set area [dict create RVT 0.0 LVT 0.0 SLVT 0.0 SRAM 0.0]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        set kind [dict get {R RVT L LVT SL SLVT} $vt]
    } elseif {[string match fakeram* $master]} {
        set kind SRAM
    } else {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leak total
    dict set leakage $kind [expr {[dict get $leakage $kind] + $leak}]
    dict incr cells $kind
    set lib_cell [lindex [get_lib_cells */$master] 0]
    dict set area $kind [expr {[dict get $area $kind] + [get_property $lib_cell area]}]
}
dict for {kind watts} $leakage {
    puts [format "leakage %s %s cells %d area_um2 %.1f uw %.3f" $::env(ECO_CORNER) $kind \
        [dict get $cells $kind] [dict get $area $kind] [expr {$watts * 1e6}]]
}
