# Clock arrivals across the hierarchy, for balancing and for the figures

# mean_clock_arrival, as the SDCs' port budgets use it
source /opt/signoff/sdc.tcl

# Arrival of a rising dclk at a pin, in one scene, midway between early and
# late
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(dclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising dclk arrival at $pin in scene $scene"
    }
    expr {($early + $late) / 2}
}

# The tile's own insertion from its dclk pin to its registers, midway
# between the earliest and the latest, as its Liberty view gives them for
# a rising edge of the given slew
proc tile_insertion {lib slew} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text]
        if {$at < 0} { error "$lib has no $kind" }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$lib: no rising $kind table"
        }
        set head [string first "lu_table_template($template)" $text]
        if {$head < 0 || ![regexp -start $head {index_1\("([^"]+)"\)} $text -> index]} {
            error "$lib: no index of $template"
        }
        set index [split $index ,]
        set values [split $values ,]
        set i 0
        while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} { incr i }
        lassign [lrange $index $i [expr {$i + 1}]] x0 x1
        lassign [lrange $values $i [expr {$i + 1}]] y0 y1
        lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# Mean arrival at the tiles' registers in one scene: the mean arrival at
# their dclk pins plus the tile's own insertion
proc tile_register_arrival {scene lib} {
    set arrivals {}
    set slews {}
    foreach pin [get_pins u_lane*/dclk] {
        lappend arrivals [pin_arrival [get_full_name $pin] $scene]
        lappend slews [get_property $pin slew_max_rise]
    }
    set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [tile_insertion $lib $slew]}
}
