# Gates on the placed top: the run fails on an unconstrained endpoint, a
# constraint that matched nothing, an illegal placement, a macro off its
# place or orientation, or a supply left unconnected.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repaired.odb 2_floorplan.sdc

set faults {}

# Constraints
# Log messages that come with the report, such as notes on the tiles' models,
# are no findings of it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set findings [lsearch -all -inline -not -regexp [split $text \n] {^\s*$|^\[(INFO|WARNING)}]
if {[llength $findings]} { lappend faults "timing setup:\n[join $findings \n]" }

set log [open $::env(LOG_DIR)/2_1_floorplan.log]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} [read $log]]
close $log
if {[llength $unmatched]} { lappend faults "constraints that match nothing:\n[join $unmatched \n]" }

# Placement
if {[catch {check_placement -verbose} message]} { lappend faults "illegal placement: $message" }

# Macros
# Tiles stand upright and SRAMs upright or mirrored, fixed inside the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] is not fixed inside the core"
    }
    set allowed [expr {[[$inst getMaster] getName] eq "dfe_lane" ? {R0} : {R0 MY}}]
    if {[$inst getOrient] ni $allowed} {
        lappend faults "[$inst getName] stands in [$inst getOrient], not in $allowed"
    }
}

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { lappend faults "$loose supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "grid of $net: $message" }
}

if {[llength $faults]} {
    puts "Gates failed:\n  [join $faults "\n  "]"
    exit 1
}
puts "Gates passed"
