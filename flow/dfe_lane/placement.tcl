# Placement guidance: port register bands
#
# T0 and T4 are the tile's port registers. Each goes into a fence along its
# edge, under the sample pins and over the decision pins, with the logic that
# serves only it (input gating, Gray coding, port buffers), so that every bit
# has the same short way between pin and flop. The rest of the tile is left
# to timing-driven placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# The registers named, and the cells that serve only them: those whose every
# load is already claimed or is one of the ports named
proc claim {register_patterns port_patterns} {
    set block [ord::get_db_block]
    set claimed [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $register_patterns {
            if {[string match $pattern [$inst getName]]} { dict set claimed [$inst getName] $inst }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $claimed [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE"} continue
            set loads 0
            set own 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {![dict exists $claimed [[$load getInst] getName]]} { set own 0 }
                }
                foreach port [$net getBTerms] {
                    incr loads
                    set named 0
                    foreach pattern $port_patterns {
                        if {[string match $pattern [$port getName]]} { set named 1 }
                    }
                    if {!$named} { set own 0 }
                }
            }
            if {$loads > 0 && $own} {
                dict set claimed [$inst getName] $inst
                set changed 1
            }
        }
    }
    dict values $claimed
}

# A fence across the core's width, on whole rows, for the cells at 70%
# density, from the bottom or the top of the core
proc fence {name cells side} {
    upvar 1 block block core core row_height row_height
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows [expr {max(2, int(ceil($area / 0.7 / [$core dx] / $row_height)))}]
    set height [expr {$rows * $row_height}]
    if {$side eq "south"} {
        set y0 [$core yMin]
    } else {
        set y0 [expr {[$core yMax] - $height}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] [expr {$y0 + $height}]
    foreach inst $cells { $region addInst $inst }
    puts [format "Placement fence %s: %d cells, %d rows along the %s edge" $name [llength $cells] $rows $side]
}

fence t0 [claim {samples* u_t0_gate.*} {}] south
fence t4 [claim {dec_data* dec_valid* u_t4_gate.*} {dec_*}] north
