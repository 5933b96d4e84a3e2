# The patched tile read afresh: netlist, extraction, and the slack of the
# paths through the patch in one mode at SS and FF

set out $::env(STEP_OUT)
foreach lef $::env(STEP_LEFS) { read_lef $lef }
read_def $::env(STEP_FINAL_DEF)
set block [ord::get_db_block]

# Nets of two pins or more without wiring
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] == "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets] > 0} {
  puts "STEP-ECO ERROR: [llength $open_nets] nets without wiring: [lrange $open_nets 0 9]"
  exit 1
}
check_placement

# The router treated the held nets as special wiring, whose end-of-line and
# corner rules it does not apply to the new wires beside them. A pass over
# the spliced layout, with every wire loaded as it is, mends those; it may
# move a neighbour to make way, which the comparison reports.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out/repair_drc.rpt -verbose 1
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out/final_drc.rpt -verbose 1
if {[file size $out/final_drc.rpt] > 0} {
  puts "STEP-ECO ERROR: the router's check finds violations on the patched layout, see $out/final_drc.rpt"
  exit 1
}
write_def $out/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

source $::env(STEP_SET_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(STEP_RCX_RULES)
write_spef $out/final.spef
