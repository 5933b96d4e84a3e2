# A copy of a Liberty view in which one timing group of one pin is moved by
# a fixed time
#
#   tclsh view_shift_arc.tcl LIBERTY PIN RELATED_PIN TIMING_TYPE SHIFT_PS LIBERTY_OUT

lassign $argv liberty pin related type shift liberty_out
if {[llength $argv] != 6 || ![string is double -strict $shift]} {
    puts stderr "usage: tclsh view_shift_arc.tcl LIBERTY PIN RELATED_PIN TIMING_TYPE SHIFT_PS LIBERTY_OUT"
    exit 2
}

proc refuse {reason} {
    puts stderr "view_shift_arc: $reason"
    exit 1
}

set handle [open $liberty]
set lines [split [read $handle] \n]
close $handle

# Groups are told apart by their depth of braces
set depth 0
set in_pin 0
set group_start -1
set groups {}
set index 0
foreach line $lines {
    if {!$in_pin && [string first "pin(\"$pin\") \{" $line] >= 0} {
        set in_pin 1
        set pin_depth $depth
    }
    if {$in_pin && [regexp {^\s*timing\(\) \{} $line]} {
        set group_start $index
        set group_depth $depth
        set group_related ""
        set group_type ""
    }
    if {$group_start >= 0} {
        regexp {related_pin : "([^"]*)"} $line -> group_related
        regexp {timing_type : (\S+);} $line -> group_type
    }
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$group_start >= 0 && $depth == $group_depth} {
        if {$group_related eq $related && $group_type eq $type} { lappend groups [list $group_start $index] }
        set group_start -1
    }
    if {$in_pin && $depth == $pin_depth} { set in_pin 0 }
    incr index
}
if {[llength $groups] != 1} { refuse "[llength $groups] timing groups of $pin against $related of type $type in $liberty, not one" }

# Every number of the group's tables moves
lassign [lindex $groups 0] first last
set moved 0
for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} continue
    set shifted [lmap number [split $numbers ,] { format %.4g [expr {$number + $shift}] }]
    lset lines $index "$head\"[join $shifted ,]\"$tail"
    incr moved [llength $shifted]
}
if {!$moved} { refuse "the timing group of $pin against $related ($type) has no table" }

set handle [open $liberty_out w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "view_shift_arc: $pin against $related ($type) moved by $shift ps, $moved values, in $liberty_out"
