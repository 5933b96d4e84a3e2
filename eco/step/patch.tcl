# Functional patch of the released tile: new cones beside their registers,
# dead gates out, and the changed nets routed with every other wire held

set out $::env(STEP_OUT)
foreach lef $::env(STEP_LEFS) { read_lef $lef }
read_def $::env(STEP_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

proc step_fail {message} {
  puts "STEP-ECO ERROR: $message"
  exit 1
}

proc step_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} { step_fail "no instance $name" }
  return $inst
}

proc step_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} { step_fail "no net $name" }
  return $net
}

# Edits
# New cells start on their register's place and are legalized below.
set ::new_cells {}
set ::reroute {}
set ::removed_cells {}

proc step_add_cell {name master register} {
  set lib_master [$::db findMaster $master]
  if {$lib_master == "NULL"} { step_fail "no master $master" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  set origin [[step_inst $register] getLocation]
  $inst setLocation [lindex $origin 0] [lindex $origin 1]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
}

set ::new_nets {}
proc step_add_net {name} {
  odb::dbNet_create $::block $name
  lappend ::new_nets $name
}

proc step_connect {inst_name pin net_name} {
  set iterm [[step_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} { step_fail "no pin $inst_name/$pin" }
  $iterm connect [step_net $net_name]
}

proc step_reconnect {inst_name pin net_name} {
  set iterm [[step_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} { step_fail "no pin $inst_name/$pin" }
  $iterm disconnect
  $iterm connect [step_net $net_name]
}

proc step_remove_cell {name} {
  set inst [step_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} { lappend nets [$net getName] }
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
  foreach net_name [lsort -unique $nets] {
    set net [$::block findNet $net_name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc step_reroute {name} {
  lappend ::reroute $name
}

source $::env(STEP_EDITS)
puts "step-eco: [llength $::new_cells] cells added, [llength $::removed_cells] removed, [llength $::reroute] nets to route"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Placement
# Fill and decap cells give way. Every other cell is locked, so that only the
# new cells move; the fill that the new cells do not cover comes back under
# its own name, and new fill closes the gaps.
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fillers {}
set statuses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RLS]+$} $master {} kind] && [lsearch -exact $fill_masters $kind] >= 0} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  } elseif {[lsearch -exact $::new_cells [$inst getName]] < 0} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Slew and hold of the new cones
# The patched synthesis has had no electrical repair, and one of its
# inverters, on scan_mode's decode, drove 26 loads with the tile's worst
# slew (276 ps at SS). The router's timing takes a net that a mode holds
# constant as having no slew, so the tile's views left that slew out, while
# flat timing counts it into every gate that the net feeds, and the views
# came out up to 13 ps optimistic at ring_in_data. So the new cones' nets are
# first repaired for slew at SS with no case analysis, to a share of the
# library's limit (STEP_SLEW_MARGIN percent kept free), with the cells that
# the tile's flow uses for it.
#
# The old cones' hold buffers on their inputs go with them, so the new cones
# are then repaired for hold at FF in the functional mode, on placement
# estimates. Both repairs hold every other cell and net, and their buffers
# join the patch.
set ::hold_cells {}
set ::slew_cells {}
set ::resized {}
if {[info exists ::env(STEP_HOLD_LIBS)]} {
  set original {}
  foreach inst [$block getInsts] { dict set original [$inst getName] [[$inst getMaster] getName] }
  define_corners SS FF
  foreach lib $::env(STEP_SLEW_LIBS) { read_liberty -corner SS $lib }
  foreach lib $::env(STEP_HOLD_LIBS) { read_liberty -corner FF $lib }
  source $::env(STEP_SET_RC)
  estimate_parasitics -placement

  proc step_new_cells {original} {
    set found {}
    foreach inst [$::block getInsts] {
      if {![dict exists $original [$inst getName]]} { lappend found [$inst getName] }
    }
    return $found
  }
  proc step_hold_nets {} {
    set touchable {}
    foreach name $::new_nets { dict set touchable $name 1 }
    foreach inst [$::block getInsts] {
      if {[lsearch -exact $::new_cells [$inst getName]] < 0} { $inst setDoNotTouch 1 }
    }
    foreach net [$::block getNets] {
      if {![$net isSpecial] && ![dict exists $touchable [$net getName]]} { $net setDoNotTouch 1 }
    }
  }
  proc step_free_nets {original} {
    foreach inst [$::block getInsts] {
      $inst setDoNotTouch 0
      if {![dict exists $original [$inst getName]]} {
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && ![$net isSpecial]} { lappend ::reroute [$net getName] }
        }
      }
    }
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
    set ::reroute [lsort -unique $::reroute]
  }

  # The slew repair takes the cells that the tile's flow takes, without
  # SLVT, which the leakage recovery had swapped out where slack allowed
  step_hold_nets
  set barred [get_lib_cells -quiet {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */*_ASAP7_75t_SL}]
  set_dont_use $barred
  repair_design -slew_margin $::env(STEP_SLEW_MARGIN)
  unset_dont_use $barred
  set ::slew_cells [step_new_cells $original]
  foreach name $::new_cells {
    set master [[[step_inst $name] getMaster] getName]
    if {[dict get $original $name] ne $master} { lappend ::resized "$name [dict get $original $name] $master" }
  }
  step_free_nets $original
  foreach name $::slew_cells {
    foreach iterm [[step_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { lappend ::new_nets [$net getName] }
    }
  }
  set ::new_nets [lsort -unique $::new_nets]
  set ::new_cells [concat $::new_cells $::slew_cells]
  foreach name $::slew_cells { dict set original $name [[[step_inst $name] getMaster] getName] }
  puts "step-eco: [llength $::slew_cells] slew buffers added, [llength $::resized] new cells resized"
  detailed_placement
  estimate_parasitics -placement

  set ::clock_tree_built 1
  read_sdc $::env(STEP_HOLD_SDC)
  set_propagated_clock [all_clocks]
  # Only the new cones' own nets take buffers, so that no pin of an old
  # cell moves
  step_hold_nets
  puts "step-eco: worst hold before repair [format %.1f [worst_slack -min]] ps"
  repair_timing -hold -hold_margin $::env(STEP_HOLD_MARGIN_PS)
  puts "step-eco: worst hold after repair [format %.1f [worst_slack -min]] ps"
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $original [$inst getName]]} {
      lappend ::hold_cells [$inst getName]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} { lappend ::reroute [$net getName] }
      }
    }
  }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  set ::reroute [lsort -unique $::reroute]
  set ::new_cells [concat $::new_cells $::hold_cells]
  puts "step-eco: [llength $::hold_cells] hold buffers added"
  detailed_placement
}

foreach entry $statuses {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

set moved {}
foreach name $::new_cells {
  set inst [step_inst $name]
  lappend moved "$name [$inst getLocation] [$inst getOrient]"
}

# Fill back: a filler stays unless a new cell overlaps it
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set new_boxes {}
foreach name $::new_cells { lappend new_boxes [[step_inst $name] getBBox] }
set refilled 0
set given_way {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set lib_master [$db findMaster $master]
  set x1 [expr {$x + [$lib_master getWidth]}]
  set y1 [expr {$y + [$lib_master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {[overlaps $box $x $y $x1 $y1]} { set covered 1; break }
  }
  if {$covered} { lappend given_way $name; continue }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
global_connect
set fill_cells {}
foreach kind $fill_masters {
  foreach vt {R L SL} { lappend fill_cells ${kind}_ASAP7_75t_$vt }
}
filler_placement -prefix STEP_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "step-eco: fill kept $refilled, gave way [llength $given_way]"

set report [open $out/placement.txt w]
puts $report "cells_added [llength $::new_cells]"
puts $report "cells_removed [llength $::removed_cells]"
puts $report "slew_buffers_added [llength $::slew_cells]"
foreach name $::slew_cells { puts $report "slew_added $name [[[step_inst $name] getMaster] getName]" }
foreach line $::resized { puts $report "resized $line" }
puts $report "hold_buffers_added [llength $::hold_cells]"
foreach name $::hold_cells { puts $report "hold_added $name [[[step_inst $name] getMaster] getName]" }
foreach line $moved { puts $report "placed $line" }
foreach name $given_way { puts $report "fill_removed $name" }
foreach inst [$block getInsts] {
  if {[string match STEP_FILL_* [$inst getName]]} {
    puts $report "fill_added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $report

# Changed nets lose their wires, and the patched layout is written unrouted
# there
set routed_list [open $out/reroute.txt w]
foreach name $::reroute {
  set net [$block findNet $name]
  if {$net == "NULL"} { continue }
  puts $routed_list $name
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
close $routed_list
write_def $out/patched.def

# Scratch routing
# Every other signal net becomes special, with its shapes as special wires,
# so that the router sees them as fixed and routes only the changed nets.
set routed_names {}
foreach name $::reroute { dict set routed_names $name 1 }
set held 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[dict exists $routed_names [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire == "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via == "NULL"} { set via [$box getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "step-eco: $held nets held as special wiring"

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out/route_drc.rpt -verbose 1
write_def $out/scratch.def
