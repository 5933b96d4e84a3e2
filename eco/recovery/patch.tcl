# Recovery ECO of the released top: the chosen hold cells out, their two
# nets joined, the gaps filled, and the joined nets routed with every other
# wire held
#
# Inputs (environment):
#   REC_LEFS     technology, cell and macro LEFs
#   REC_DEF      the released top
#   REC_REMOVED  the hold cells to remove, a name a line (eco/recovery/choose.py)
#   REC_LAYERS   signal routing layers, such as M2-M7
#   REC_OUT      output folder: patched.def (joined nets unrouted),
#                scratch.def (the router's run), reroute.txt, changes.txt

set out $::env(REC_OUT)
foreach lef $::env(REC_LEFS) { read_lef $lef }
read_def $::env(REC_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

proc rec_fail {message} {
  puts "RECOVERY ERROR: $message"
  exit 1
}

proc rec_lines {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  return $lines
}

# Removal
# A hold cell's input net takes over the loads of its output net, or, where
# the output net carries a port, the output net takes over the input net's
# pins, so that the port keeps its net. The other net goes. Cells of a chain
# go one after the other, each with the nets as the previous removal left
# them.
proc rec_move_pins {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
}

set removed [rec_lines $::env(REC_REMOVED)]
set joined {}
set gone_nets {}
set gone_cells {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst == "NULL"} { rec_fail "no instance $name" }
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  if {$a == "NULL" || $y == "NULL"} { rec_fail "$name has no pins A and Y" }
  set in_net [$a getNet]
  set out_net [$y getNet]
  if {$in_net == "NULL" || $out_net == "NULL"} { rec_fail "$name is not connected" }
  if {[llength [$in_net getBTerms]] > 0 && [llength [$out_net getBTerms]] > 0} {
    rec_fail "$name lies between two ports"
  }
  lappend gone_cells "$name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  odb::dbInst_destroy $inst
  if {[llength [$out_net getBTerms]] > 0} {
    set keep $out_net
    set drop $in_net
  } else {
    set keep $in_net
    set drop $out_net
  }
  rec_move_pins $drop $keep
  dict unset joined [$drop getName]
  lappend gone_nets [$drop getName]
  set wire [$drop getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
  odb::dbNet_destroy $drop
  dict set joined [$keep getName] 1
}
set reroute [lsort [dict keys $joined]]
puts "recovery: [llength $gone_cells] hold cells removed, [llength $gone_nets] nets removed, [llength $reroute] nets to route"

# Fill
# The cells around keep their places; the gaps take fill cells of the
# flow's kinds, named apart.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fill_cells {}
foreach kind $fill_masters {
  foreach vt {R L SL} { lappend fill_cells ${kind}_ASAP7_75t_$vt }
}
set before [llength [$block getInsts]]
filler_placement -prefix RECOVERY_FILL_ $fill_cells
global_connect
check_placement -verbose
set filled [expr {[llength [$block getInsts]] - $before}]
puts "recovery: $filled fill cells added"

set report [open $out/changes.txt w]
puts $report "cells_removed [llength $gone_cells]"
puts $report "nets_removed [llength $gone_nets]"
puts $report "nets_rerouted [llength $reroute]"
puts $report "fill_added $filled"
foreach line $gone_cells { puts $report "removed $line" }
foreach name $gone_nets { puts $report "net_removed $name" }
foreach inst [$block getInsts] {
  if {[string match RECOVERY_FILL_* [$inst getName]]} {
    puts $report "fill_added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $report

# The joined nets lose their wires, and the patched layout is written
# unrouted there
set listed [open $out/reroute.txt w]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net == "NULL"} { rec_fail "joined net $name is missing" }
  puts $listed $name
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
close $listed
write_def $out/patched.def

# Scratch routing
# Every other signal net becomes special, with its shapes as special wires,
# so that the router sees them as fixed and routes only the joined nets.
set routed_names {}
foreach name $reroute { dict set routed_names $name 1 }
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
puts "recovery: $held nets held as special wiring"

lassign [split $::env(REC_LAYERS) -] bottom top
set_routing_layers -signal $::env(REC_LAYERS) -clock $::env(REC_LAYERS)
set_global_routing_layer_adjustment $::env(REC_LAYERS) 0.25
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt -verbose 1
write_def $out/scratch.def
