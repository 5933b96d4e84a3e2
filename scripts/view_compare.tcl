# Port timing through a level's view against flat timing, from the tables
# that view_timing.tcl writes
#
#   tclsh view_compare.tcl OPTIMISM_PS PESSIMISM_PS WORK_DIR SESSION...
#
# SESSION is LEVEL_MODE_CORNER, such as dfe_lane_func_ss, and compares
# WORK_DIR/SESSION_view.tsv with WORK_DIR/SESSION_flat.tsv. Every difference
# where the view is more optimistic than OPTIMISM_PS, or more pessimistic
# than PESSIMISM_PS, goes to WORK_DIR/beyond.tsv and fails. SESSION:STYLE,
# such as dfe_lane_shift_ss:funcview, compares SESSION_STYLE.tsv with the
# same flat table and is reported only.

lassign $argv optimism pessimism work
set sessions [lrange $argv 3 end]
if {![string is double -strict $optimism] || $optimism <= 0 || ![string is double -strict $pessimism] || $pessimism <= 0
    || ![llength $sessions]} {
    puts stderr "usage: tclsh view_compare.tcl OPTIMISM_PS PESSIMISM_PS WORK_DIR SESSION\[:STYLE\]..."
    exit 2
}

# Raw resets
# In the functional mode drst_n and rrst_n are bounded by set_max_delay
# -ignore_clock_latency. A Liberty view can't carry that, and
# write_timing_model folds the level's clock insertion into their arcs, so
# their figures are printed and not judged. Flat timing checks these bounds.
# The shift constraints time them as plain inputs, so they are judged there.
set raw_resets {drst_n rrst_n}
set raw_reset_modes {func}
set raw_reset_reason "raw reset, bounded by set_max_delay -ignore_clock_latency, which a Liberty view cannot carry (flat timing judges it)"

set beyond [open $work/beyond.tsv w]
set reported_beyond [open $work/reported_beyond.tsv w]
set failures {}
set notes {}
proc fail {reason} {
    lappend ::failures $reason
}

# A table's rows by pin: direction, setup slack, hold slack, latest and
# earliest arrival
proc table {file} {
    if {![file isfile $file]} {
        fail "missing $file"
        return {}
    }
    set handle [open $file]
    set rows {}
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "reference\t*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            fail "$file: unparsed line '$line'"
            continue
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 5]
    }
    close $handle
    return $rows
}

proc references {file} {
    set found {}
    if {![file isfile $file]} { return $found }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "reference\t*" $line]} { lappend found [join [lrange [split $line \t] 1 2]] }
    }
    close $handle
    return [lsort $found]
}

proc raw_reset {pin} {
    expr {[lindex [split $pin /] end] in $::raw_resets}
}

proc judged_pin {session pin} {
    expr {!([raw_reset $pin] && [lindex [split $session _] 2] in $::raw_reset_modes)}
}

# How much a quantity of the view hides against flat timing: positive where
# the view is optimistic, negative where it is pessimistic
set quantities {setup_slack 1 hold_slack 2 latest_arrival 3 earliest_arrival 4}
proc optimism {quantity view flat} {
    switch $quantity {
        latest_arrival { expr {$flat - $view} }
        default { expr {$view - $flat} }
    }
}

foreach argument $sessions {
    lassign [split $argument :] session style
    if {$style eq ""} { set style view }
    set judged [expr {$style eq "view"}]
    # A reported comparison still fails when it can't be made, only its
    # differences decide nothing.
    set through [expr {$style eq "funcview" ? "the tile's functional view" : "the $style tables"}]
    set label [expr {$judged ? $session : "$session through $through (reported only, does not decide pass or fail)"}]
    set view [table $work/${session}_$style.tsv]
    set flat [table $work/${session}_flat.tsv]
    if {![dict size $view] || ![dict size $flat]} {
        fail "$session $style: no rows to compare"
        continue
    }
    set view_references [references $work/${session}_$style.tsv]
    set flat_references [references $work/${session}_flat.tsv]
    if {$view_references ne $flat_references} {
        fail "$session $style: the budgets count from other reference pins, view $view_references, flat $flat_references"
    }

    foreach pin [dict keys $flat] {
        if {![dict exists $view $pin]} { fail "$session $style: $pin is in flat timing and not in the view" }
    }
    foreach pin [dict keys $view] {
        if {![dict exists $flat $pin]} { fail "$session $style: $pin is in the view and not in flat timing" }
    }

    # Every instance in the table must show both raw resets, so that leaving
    # them out never hides a missing section.
    set resets {}
    foreach pin [dict keys $flat] {
        set instance [file dirname $pin]
        if {[raw_reset $pin]} { dict lappend resets $instance [file tail $pin] }
        if {![dict exists $resets $instance]} { dict set resets $instance {} }
    }
    dict for {instance names} $resets {
        foreach name $raw_resets {
            if {$name ni $names} { fail "$session $style: no row for the raw reset [expr {$instance eq "." ? $name : "$instance/$name"}]" }
        }
    }

    puts "$label: [dict size $view] ports, differences in ps, positive where the view is optimistic"
    set not_judged {}
    foreach {quantity index} $quantities {
        set differences {}
        set only_flat {}
        set only_view {}
        dict for {pin row} $view {
            if {![dict exists $flat $pin]} continue
            set view_value [lindex $row $index]
            set flat_value [lindex [dict get $flat $pin] $index]
            if {![judged_pin $session $pin]} {
                if {$view_value ne "-" || $flat_value ne "-"} {
                    set signed -
                    if {$view_value ne "-" && $flat_value ne "-"} { set signed [format %+.1f [optimism $quantity $view_value $flat_value]] }
                    lappend not_judged [list $pin $quantity $view_value $flat_value $signed]
                }
                continue
            }
            if {$view_value eq "-" && $flat_value eq "-"} continue
            if {$view_value eq "-"} {
                lappend only_flat $pin
            } elseif {$flat_value eq "-"} {
                lappend only_view $pin
            } else {
                lappend differences [list $pin [optimism $quantity $view_value $flat_value] $view_value $flat_value]
            }
        }
        if {![llength $differences]} {
            puts [format "  %-16s no port timed in both" $quantity]
            fail "$session $style: $quantity is timed at no port in both the view and flat timing"
            continue
        }
        set ranked [lsort -real -index 1 $differences]
        lassign [lindex $ranked end] high_pin high high_view high_flat
        lassign [lindex $ranked 0] low_pin low low_view low_flat
        set over [lmap entry $ranked {
            if {-$pessimism <= [lindex $entry 1] && [lindex $entry 1] <= $optimism} continue
            list [expr {abs([lindex $entry 1])}] {*}$entry
        }]
        puts [format "  %-16s %5d ports, most optimistic %+7.1f at %s (view %s, flat %s), most pessimistic %+7.1f at %s (view %s, flat %s), %d beyond" \
            $quantity [llength $differences] $high $high_pin $high_view $high_flat $low $low_pin $low_view $low_flat [llength $over]]
        foreach entry $over {
            lassign $entry magnitude pin signed view_value flat_value
            puts [expr {$judged ? $beyond : $reported_beyond}] [join [list $session $quantity $pin [format %+.1f $signed] $view_value $flat_value] \t]
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
            lassign $entry magnitude pin signed view_value flat_value
            puts [format "    %+7.1f %s (view %s, flat %s)" $signed $pin $view_value $flat_value]
        }
        if {[llength $over]} {
            set worst [expr {abs($high) >= abs($low) ? $high : $low}]
            set worst_pin [expr {abs($high) >= abs($low) ? $high_pin : $low_pin}]
            set reason [format "%s: %s beyond +%s/-%s ps at %d ports, the most %+.1f ps at %s" $session $quantity $optimism $pessimism [llength $over] $worst $worst_pin]
            if {$judged} { fail $reason } else { lappend notes "$reason, through $through" }
        }
        if {[llength $only_flat]} {
            puts "  $quantity timed flat but not through the view at [llength $only_flat] ports: [join [lrange [lsort -dictionary $only_flat] 0 7] {, }]"
            set reason "$session: $quantity timed flat but not through the view at [llength $only_flat] ports, such as [lindex [lsort -dictionary $only_flat] 0]"
            if {$judged} { fail $reason } else { lappend notes "$reason, through $through" }
        }
        if {[llength $only_view]} {
            puts "  $quantity timed through the view but not flat at [llength $only_view] ports: [join [lrange [lsort -dictionary $only_view] 0 7] {, }]"
        }
    }

    if {[llength $not_judged]} {
        puts "  not judged: $raw_reset_reason"
        foreach entry [lsort -dictionary -index 0 $not_judged] {
            lassign $entry pin quantity view_value flat_value signed
            puts [format "    %-16s %-16s view %9s  flat %9s  difference %7s" $pin $quantity $view_value $flat_value $signed]
        }
    }
}

close $beyond
close $reported_beyond

if {[llength $notes]} {
    puts "Reported only, not judged:"
    foreach note $notes { puts "  $note" }
}
if {[llength $failures]} {
    puts "VIEW CHECK FAIL"
    foreach reason $failures { puts "  $reason" }
    exit 1
}
puts "VIEW CHECK PASS"
