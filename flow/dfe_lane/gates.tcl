# Flow gates on the placed database: the run stops here on an unconstrained
# endpoint, an SDC line that matched nothing, an illegal or misplaced
# instance, or a supply pin left unconnected.

set faults {}

# Constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
    lappend faults "timing setup:\n$setup_text"
}

set sdc_logs [glob -nocomplain $::env(LOG_DIR)/2_1_floorplan.log]
foreach log $sdc_logs {
    set handle [open $log]
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} [read $handle]]
    close $handle
    if {[llength $unmatched] > 0} {
        lappend faults "constraints that match nothing in [file tail $log]:\n[join $unmatched \n]"
    }
}

# Placement and macros
sta::redirect_string_begin
set placement_status [catch {check_placement -verbose} placement_message]
set placement_text [sta::redirect_string_end]
if {$placement_status} {
    lappend faults "illegal placement: $placement_message\n$placement_text"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] is not fixed inside the core"
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
        lappend faults "macro [$inst getName] is in orientation [$inst getOrient], not R0 or MY"
    }
}

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$loose > 10} {
    lappend faults "[expr {$loose - 10}] more unconnected supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "power grid of $net: $message"
    }
}

if {[llength $faults] > 0} {
    puts "Flow gates failed:"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "Flow gates passed"
