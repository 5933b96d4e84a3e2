# Clock network cells in LVT
#
# The clock gates and the test clock mux come from the RTL in RVT. They sit
# in the tree ahead of every register they clock, so they take the tree's
# threshold too, and are kept from repairs, which would size them like
# logic. The walk starts at the clock ports and follows every cell up to
# the register clock pins.

set block [ord::get_db_block]
set db [ord::get_db]

set frontier {}
foreach port {dclk rclk} {
    lappend frontier [[$block findBTerm $port] getNet]
}
set seen [dict create]
set swapped {}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set name [$master getName]
        if {[$master isSequential] && ![string match ICG* $name]} continue
        if {[regexp {^(.*_ASAP7_75t_)(R|SL)$} $name -> stem vt]} {
            set lvt [$db findMaster "${stem}L"]
            if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
                lappend swapped "[$inst getName] $name"
                $inst setDoNotTouch 1
            }
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
        }
    }
}
puts "Clock cells: [llength $swapped] swapped to LVT"
foreach item $swapped { puts "  $item" }
