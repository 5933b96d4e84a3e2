# Flat timing of dfe_top with the tiles as netlists, one corner and one mode
# a session, for sta

set mode $::env(FLAT_MODE)
set corner [string tolower $::env(FLAT_CORNER)]
set session "$mode $corner"
set failures {}

# Report helpers
proc figure {name unit value} {
    set suffix [expr {$unit eq "" ? "" : "_$unit"}]
    puts "FIGURE flat_${name}_${::mode}_${::corner}$suffix $value"
}

proc fail {reason} {
    lappend ::failures $reason
    puts "failed: $reason"
}

# A session that can't go on fails at once
proc stop {reason} {
    fail $reason
    puts "flat timing $::session FAIL"
    exit 1
}

set started [clock milliseconds]
proc lap {step} {
    puts [format "flat timing %s: %s after %.0f s" $::session $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc must {what script} {
    if {[catch {uplevel 1 $script} result]} {
        stop "$what: [lindex [split $result \n] 0]"
    }
    return $result
}

# The text a command prints, and its warnings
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

proc reported {script pattern} {
    set text [uplevel 1 [list captured $script]]
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        stop "no figure in the output of '[string trim $script]': [string trim $text]"
    }
    return $value
}

# Inputs
if {$mode ni {func shift} || $corner ni {ss ff}} { stop "no session $mode at $corner: func or shift, at SS or FF" }
set libraries $::env(FLAT_LIBS)
set sram_library $::env(FLAT_SRAM_LIB)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
if {![llength $libraries]} { stop "no standard-cell Liberty given" }
foreach file [list {*}$libraries $sram_library $tile_netlist $top_netlist $tile_spef $sdc {*}$top_spef] {
    if {![file isfile $file]} { stop "missing $file" }
}

# Libraries
# The kit's combinational Liberty files put timing groups on output ports
# in a few cells; sta skips them with a warning each.
suppress_msg 1212
foreach library [list {*}$libraries $sram_library] {
    must "read_liberty $library" { read_liberty $library }
}

# The SDCs, limits and figures are in ps and fF
set_cmd_units -time ps -capacitance fF

# Netlists, linked flat
# Each tile is an instance of module dfe_lane, which the tile's own netlist
# defines; no Liberty view of the tile is read.
must "read_verilog $tile_netlist" { read_verilog $tile_netlist }
must "read_verilog $top_netlist" { read_verilog $top_netlist }
set linked 0
set link_text [must "link_design dfe_top" { captured { set linked [link_design -no_black_boxes dfe_top] } warnings }]
puts -nonewline $link_text
if {!$linked} { stop "dfe_top does not link: [lindex $warnings 0]" }

set lanes [lsort -dictionary [lmap lane [get_cells -quiet u_lane*] { get_full_name $lane }]]
if {![llength $lanes]} { stop "no tile instance u_laneN in $top_netlist" }
foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
        stop "$lane links to a cell, not to the tile's netlist"
    }
}
set sram_cell [file rootname [file tail $sram_library]]
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"]
if {![llength $srams]} { stop "no $sram_cell instance in $top_netlist" }
lap linked

# Parasitics
# A warning while reading means the SPEF and the netlist disagree.
proc read_parasitics {file args} {
    set text [must "read_spef $file" { captured { read_spef {*}$args $file } warnings }]
    puts -nonewline $text
    if {[llength $warnings]} {
        fail "read_spef [concat $args $file]: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

if {[llength $top_spef]} {
    read_parasitics $top_spef
} else {
    fail "the top's SPEF was skipped, so the top's wires have no parasitics"
}
foreach lane $lanes {
    read_parasitics $tile_spef -path $lane
}
lap "parasitics read"

# Unannotated nets
# A driver without a load, such as a full adder's unused CON, has no wire
# and no SPEF net, and does not count.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set listed [dict create unannotated {} partial {}]
set part ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
        set part [expr {$partially eq "" ? "unannotated" : "partial"}]
        set found($part) $count
    } elseif {$part ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend listed $part $name
    } elseif {$part eq "" || ![regexp {^(  \S+)?$} $line]} {
        stop "report_parasitic_annotation: unparsed line '$line'"
    }
}
foreach part {unannotated partial} {
    if {![info exists found($part)] || $found($part) != [llength [dict get $listed $part]]} {
        stop "report_parasitic_annotation: no count of $part drivers, or not as many listed"
    }
}

set unloaded 0
set missing {}
foreach name [dict get $listed unannotated] {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {[llength $net] != 1} { stop "report_parasitic_annotation lists $name, whose net is not found" }
    set others [lsearch -all -inline -exact -not [lmap pin [get_pins -of_objects $net] { get_full_name $pin }] $name]
    if {[llength $others]} {
        lappend missing $name
        continue
    }
    set net [get_full_name $net]
    if {[reported { report_net $net } {^ Number of loads: (\d+)$}] == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
set missing [concat $missing [dict get $listed partial]]
figure unannotated_drivers "" [llength $missing]
figure unloaded_drivers "" $unloaded
if {[llength $missing]} {
    set in_tiles [llength [lsearch -all -glob $missing u_lane*]]
    fail "[llength $missing] driven nets lack parasitics in whole or part, $in_tiles of them in the tiles,\
        by their drivers [join [lrange $missing 0 19] {, }][expr {[llength $missing] > 20 ? " and more" : ""}]"
}

# Constraints
# The SDC's port budgets count from the mean register arrival once the tree
# is built, which its helper finds by the flag below.
set ::clock_tree_built 1
set sdc_text [must "read_sdc $sdc" { captured { read_sdc $sdc } warnings }]
puts -nonewline $sdc_text
if {[llength $warnings]} { fail "read_sdc $sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]" }
set_propagated_clock [all_clocks]
lap "constraints read"

# Setup and hold
set setup_wns [reported { report_worst_slack -max -digits 1 } {^worst slack max (\S+)$}]
set setup_tns [reported { report_tns -max -digits 1 } {^tns max (\S+)$}]
set hold_wns [reported { report_worst_slack -min -digits 1 } {^worst slack min (\S+)$}]
set hold_tns [reported { report_tns -min -digits 1 } {^tns min (\S+)$}]
figure setup_wns ps $setup_wns
figure setup_tns ps $setup_tns
figure hold_wns ps $hold_wns
figure hold_tns ps $hold_tns

if {$corner eq "ss" && $setup_wns < 0} { fail "setup WNS $setup_wns ps in $mode at ss" }
if {$corner eq "ff" && $hold_wns < 0} { fail "hold WNS $hold_wns ps in $mode at ff" }

lap timed
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# dclk insertion and skew
# The arrival at a pin is taken midway between early and late, as the
# layout's figures and the SDC's helper take it, so the derates do not
# count as skew.
if {$mode eq "func"} {
    lap "paths reported"
    set sinks [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects $srams -filter is_clock]]
    set arrivals {}
    foreach pin $sinks {
        set text [captured { report_arrival -digits 3 $pin }]
        if {![regexp {\(dclk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} continue
        if {$rise_early ne "---"} {
            set early $rise_early
            set late $rise_late
        } elseif {$fall_early ne "---"} {
            set early $fall_early
            set late $fall_late
        } else {
            continue
        }
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    lap "arrivals found"
    if {![dict size $arrivals]} { stop "no register or SRAM clock pin has a dclk arrival" }

    foreach sram $srams {
        foreach pin [get_pins -of_objects $sram -filter is_clock] {
            if {![dict exists $arrivals [get_full_name $pin]]} { fail "no dclk arrival at [get_full_name $pin]" }
        }
    }

    # By level, the top and each tile
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    foreach level [list {*}$lanes top] {
        set times [dict values [dict filter $arrivals script {pin time} {
            expr {$level eq "top" ? ![string match u_lane*/* $pin] : [string match $level/* $pin]}
        }]]
        if {![llength $times]} {
            fail "no dclk register in $level"
            continue
        }
        puts [format "dclk %-8s %6d pins %7.1f to %7.1f ps" $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lassign [lrange $ranked 0 1] earliest_pin earliest
    lassign [lrange $ranked end-1 end] latest_pin latest
    set skew [expr {$latest - $earliest}]
    puts [format "earliest dclk %.1f ps at %s" $earliest $earliest_pin]
    puts [format "latest dclk %.1f ps at %s" $latest $latest_pin]
    figure dclk_pins "" [dict size $arrivals]
    figure dclk_insertion_min ps [format %.1f $earliest]
    figure dclk_insertion_max ps [format %.1f $latest]
    figure dclk_skew ps [format %.1f $skew]

    set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
    set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
    if {$latest > $insertion_limit} {
        fail [format "dclk insertion %.1f ps at %s over %s ps at %s" $latest $latest_pin $insertion_limit $corner]
    }
    if {$skew > $skew_limit} {
        fail [format "dclk skew %.1f ps over %s ps at %s, from %s to %s" \
            $skew $skew_limit $corner $earliest_pin $latest_pin]
    }
}

if {[llength $failures]} {
    puts "flat timing $session FAIL"
    exit 1
}
puts "flat timing $session PASS"
