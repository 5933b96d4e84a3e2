# Timing at the ports of one level, through that level's Liberty view or
# flat, one mode and corner a session, for sta

set level $::env(VIEW_LEVEL)
set style $::env(VIEW_STYLE)
set mode $::env(VIEW_MODE)
set corner [string tolower $::env(VIEW_CORNER)]
set session "$level $mode $corner $style"
set work $::env(VIEW_WORK)

# Report helpers
proc stop {reason} {
    puts "failed: $reason"
    puts "view timing $::session FAIL"
    exit 1
}

set started [clock milliseconds]
proc lap {step} {
    puts [format "view timing %s: %s after %.0f s" $::session $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc must {what script} {
    if {[catch {uplevel 1 $script} result]} {
        stop "$what: [lindex [split $result \n] 0]"
    }
    return $result
}

proc captured {script {warnings ""}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$warnings ne ""} {
        upvar 1 $warnings found
        set found [regexp -all -line -inline {^(?:Warning|Error) .*$} $text]
    }
    if {$code} { return -code error $result }
    return $text
}

proc slurp {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc spit {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# Inputs
# Style funcview times the tiles through their functional view in another
# mode, as the top's sign-off does in shift mode. It is a view session in
# all else.
if {$level ni {dfe_lane dfe_top} || $style ni {view flat funcview} || $mode ni {func shift} || $corner ni {ss tt ff}
    || ($style eq "funcview" && $level ne "dfe_lane")} {
    stop "no session '$session': level dfe_lane or dfe_top, mode func or shift, corner ss, tt or ff, style view, flat or funcview (dfe_lane only)"
}
set view_mode [expr {$style eq "funcview" ? "func" : $mode}]
if {$style eq "funcview"} { set style view }
set libraries $::env(VIEW_LIBS)
set sram_library $::env(VIEW_SRAM_LIB)
set top_netlist $::env(VIEW_TOP_NETLIST)
set sdc $::env(VIEW_SDC)
set needed [list {*}$libraries $sram_library $top_netlist $sdc]
if {$style eq "flat"} {
    set tile_netlist $::env(VIEW_TILE_NETLIST)
    set tile_spef $::env(VIEW_TILE_SPEF)
    set top_spef $::env(VIEW_TOP_SPEF)
    lappend needed $tile_netlist $tile_spef $top_spef
} elseif {$level eq "dfe_lane"} {
    set view $::env(VIEW_TILE_LIB)
    set top_spef $::env(VIEW_TOP_SPEF)
    lappend needed $view $top_spef
} else {
    set view $::env(VIEW_TOP_LIB)
    lappend needed $view
}
if {![llength $libraries]} { stop "no standard-cell Liberty given" }
foreach file $needed {
    if {![file isfile $file]} { stop "missing $file" }
}
file mkdir $work

# Libraries
# The kit's combinational Liberty files put timing groups on output ports
# in a few cells; sta skips them with a warning each.
suppress_msg 1212
foreach library [list {*}$libraries $sram_library] {
    must "read_liberty $library" { read_liberty $library }
}
if {$style eq "view"} {
    must "read_liberty $view" { read_liberty $view }
    set view_library [expr {$view_mode eq "func" ? "${level}_[string toupper $corner]" : "${level}_${view_mode}_[string toupper $corner]"}]
    if {![llength [get_libs -quiet $view_library]]} {
        stop "$view holds no library $view_library, the view of this mode and corner"
    }
}
set_cmd_units -time ps -capacitance fF

# Netlists
# The top's view is timed as the one cell of a harness with the top's
# ports, whose wires have no parasitics.
proc link_top {design} {
    set linked 0
    set text [must "link_design $design" { captured { set linked [link_design -no_black_boxes $design] } warnings }]
    puts -nonewline $text
    if {!$linked} { stop "$design does not link: [lindex $warnings 0]" }
}

if {$style eq "flat"} {
    must "read_verilog $tile_netlist" { read_verilog $tile_netlist }
    must "read_verilog $top_netlist" { read_verilog $top_netlist }
    link_top dfe_top
} elseif {$level eq "dfe_lane"} {
    must "read_verilog $top_netlist" { read_verilog $top_netlist }
    link_top dfe_top
} else {
    set text [slurp $top_netlist]
    if {![regexp {module\s+dfe_top\s*\(([^;]*)\);} $text -> port_list]} { stop "no module dfe_top in $top_netlist" }
    set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
    set harness "module dfe_top_harness ([join $ports {, }]);\n"
    foreach port $ports {
        if {![regexp -line "^\\s*(input|output|inout)\\s*(\\\[\\d+:\\d+\\\])?\\s*$port\\s*;" $text -> direction range]} {
            stop "no declaration of port $port in $top_netlist"
        }
        append harness " $direction $range $port;\n"
    }
    append harness " dfe_top u_top ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);\nendmodule\n"
    set harness_file $work/[string map {" " _} $session]_harness.v
    spit $harness_file $harness
    must "read_verilog $harness_file" { read_verilog $harness_file }
    link_top dfe_top_harness
}

set lanes [lsort -dictionary [lmap lane [get_cells -quiet u_lane*] { get_full_name $lane }]]
if {$level eq "dfe_lane" || $style eq "flat"} {
    if {![llength $lanes]} { stop "no tile instance u_laneN in $top_netlist" }
    foreach lane $lanes {
        set hierarchical [get_property [get_cells $lane] is_hierarchical]
        if {$hierarchical != ($style eq "flat")} {
            stop "$lane links to [expr {$hierarchical ? {the tile's netlist} : {a cell}}], not to the tile's [expr {$style eq "flat" ? "netlist" : "view"}]"
        }
    }
}
lap linked

# Parasitics
# A warning while reading means the SPEF and the netlist disagree.
proc read_parasitics {file args} {
    set text [must "read_spef $file" { captured { read_spef {*}$args $file } warnings }]
    puts -nonewline $text
    if {[llength $warnings]} {
        stop "read_spef [concat $args $file]: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

if {$level eq "dfe_lane" || $style eq "flat"} {
    read_parasitics $top_spef
}
if {$style eq "flat"} {
    foreach lane $lanes {
        read_parasitics $tile_spef -path $lane
    }
}
lap "parasitics read"

# Constraints
# The session reads a copy of the mode's SDC in which the port budgets count
# from other reference points:
#  dfe_lane  The mean register arrival is taken over the top's own registers
#            in both styles, as sign-off takes it with the tiles as views, so
#            that the same reference pin stands in both.
#  dfe_top   Every port delay counts from the clock's ideal edge at its port,
#            which is what the top's view is written against.
# The derates stay in both styles. The view is written without them, and
# they apply to its arcs where it is used, as to any cell.
set hook(dfe_lane) {
catch { rename ::clock_arrival::every_latency {} }
rename ::clock_arrival::latencies ::clock_arrival::every_latency
proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [::clock_arrival::every_latency $skip] {
        dict for {pin corners} $pins {
            if {![string match u_lane* [sta::get_full_name $pin]]} { dict set kept $clock $pin $corners }
        }
    }
    return $kept
}
}
set hook(dfe_top) {
proc at_mean_arrival {clock} { return [list -clock $clock] }
}

set sdc_text [slurp $sdc]
set helper_line {source /opt/signoff/sdc.tcl}
if {[string first $helper_line $sdc_text] < 0} { stop "$sdc does not source the sign-off helper, so the reference points can't be set" }
set sdc_text [string map [list $helper_line "$helper_line\n$hook($level)"] $sdc_text]
set session_sdc $work/[string map {" " _} $session].sdc
spit $session_sdc $sdc_text

set ::clock_tree_built 1
set sdc_output [must "read_sdc $session_sdc" { captured { read_sdc $session_sdc } warnings }]
puts -nonewline $sdc_output
if {[llength $warnings]} { stop "read_sdc $session_sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]" }
set_propagated_clock [all_clocks]

# CRPR off, in both styles
# A pin's slack off the endpoints carries the CRPR credit of whichever path
# set the endpoint's required time, which was 34 ps off the path's own at a
# tile input. Every path compared here leaves the common clock path in the
# top's tree, ahead of the tile's clock pin, so the credit is the same with
# the tile as view or flat, and leaving it out changes no difference.
set ::sta_crpr_enabled 0
if {[sta::crpr_enabled]} { stop "CRPR stays on" }
lap "constraints read"

set worst_setup [must "report_worst_slack" { captured { report_worst_slack -max -digits 1 } }]
set worst_hold [must "report_worst_slack" { captured { report_worst_slack -min -digits 1 } }]
puts -nonewline $worst_setup$worst_hold
lap timed

# Readout
# For each port of the level: the worst setup and hold slack of the paths
# through it, and the latest and earliest arrival where it is an output.
# A pin of the top's netlist stands for a tile port; the paths through it
# are those through its loads inside the tile (an input) or outside it (an
# output), which are the same leaf pins whether the tile is a view or flat.
proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e12} { return "-" }
    return [format %.2f $value]
}

proc leaf_loads {pin inside} {
    set prefix [file dirname [get_full_name $pin]]/
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} { return {} }
    set found {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[get_property $other is_hierarchical]} continue
        set name [get_full_name $other]
        set top_port [expr {[string first / $name] < 0}]
        set load [expr {$top_port ? [get_property $other direction] eq "output" : [get_property $other direction] eq "input"}]
        if {!$load || [string match $prefix* $name] != $inside} continue
        lappend found $other
    }
    $pins finish
    return $found
}

proc worst_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [number [get_property $pin slack_$side]]
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    expr {$worst eq "" ? "-" : $worst}
}

proc extreme_arrival {pins side} {
    set found ""
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path $vertex $side]
            if {$path eq "" || $path eq "NULL" || [catch { $path arrival } arrival]} continue
            set arrival [number [sta::time_sta_ui $arrival]]
            if {$arrival eq "-"} continue
            if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
        }
    }
    expr {$found eq "" ? "-" : $found}
}

# Paths through named ports, for the record
foreach name [expr {[info exists ::env(VIEW_REPORT_PINS)] ? $::env(VIEW_REPORT_PINS) : {}}] {
    set through [expr {$level eq "dfe_lane" ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $through]} { stop "no port $name to report" }
    foreach side {max min} {
        puts "paths through $name, $side"
        report_checks -through $through -path_delay $side -format full_clock_expanded -digits 1
    }
}

set rows {}
if {$level eq "dfe_lane"} {
    foreach lane $lanes {
        foreach pin [get_pins $lane/*] {
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                set loads [expr {$style eq "view" ? [list $pin] : [leaf_loads $pin 1]}]
                if {[llength [lmap load $loads { if {![sta::is_clock $load]} continue; set load }]]} continue
                set arrivals {- -}
            } else {
                set loads [leaf_loads $pin 0]
                set arrivals [list [extreme_arrival $loads max] [extreme_arrival $loads min]]
            }
            lappend rows [list [get_full_name $pin] $direction [worst_slack $loads max] [worst_slack $loads min] {*}$arrivals [llength $loads]]
        }
    }
} else {
    foreach port [get_ports *] {
        set pin [sta::get_port_pin_error port $port]
        if {[sta::is_clock $pin]} continue
        set direction [get_property $port direction]
        set arrivals [expr {$direction eq "output" ? [list [extreme_arrival [list $pin] max] [extreme_arrival [list $pin] min]] : {- -}}]
        lappend rows [list [get_full_name $port] $direction [worst_slack [list $pin] max] [worst_slack [list $pin] min] {*}$arrivals 1]
    }
}
if {![llength $rows]} { stop "no port to read out" }
lap "ports read"

set references {}
foreach key [expr {[array exists ::clock_arrival::chosen] ? [array names ::clock_arrival::chosen] : {}}] {
    lappend references "reference\t[join [split $key ,] \t]"
}
if {$level eq "dfe_lane" && ![llength $references]} { stop "the SDC named no reference pin, so no budget counts from the registers" }

set table "# $session\n[join $references \n]\n"
foreach row $rows { append table [join $row \t]\n }
spit $::env(VIEW_OUT) $table
puts "view timing $session: [llength $rows] ports read, references: [join [lmap line $references { lindex [split $line \t] end }] {, }]"
puts "view timing $session PASS"
