# The recovered top read afresh: no net left open, legal placement, the
# router's check, and the netlist and the router's extraction for the views
#
# Inputs (environment): REC_LEFS, REC_SPLICED_DEF, REC_LAYERS, REC_SET_RC,
# REC_RCX_RULES, REC_OUT

set out $::env(REC_OUT)
foreach lef $::env(REC_LEFS) { read_lef $lef }
read_def $::env(REC_SPLICED_DEF)
set block [ord::get_db_block]

set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] == "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets] > 0} {
  puts "RECOVERY ERROR: [llength $open_nets] nets without wiring: [lrange $open_nets 0 9]"
  exit 1
}
check_placement

# The scratch run saw the held nets as special wiring, whose end-of-line and
# corner rules it does not apply to the new wires beside them. Where the
# router's check finds a fault on the spliced layout, one pass over it with
# every wire loaded mends it, and may move a neighbour, which sign-off's
# frozen check and nets_rerouted figure count.
lassign [split $::env(REC_LAYERS) -] bottom top
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/spliced_drc.rpt -verbose 1
if {[file size $out/spliced_drc.rpt] > 0} {
  puts "recovery: the spliced layout has faults, see $out/spliced_drc.rpt; one repair pass"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/repair_drc.rpt -verbose 1
  detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/final_drc.rpt -verbose 1
  if {[file size $out/final_drc.rpt] > 0} {
    puts "RECOVERY ERROR: the router's check finds faults on the recovered layout, see $out/final_drc.rpt"
    exit 1
  }
}
write_def $out/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

# The flow's extraction, as the hand-off writes it (scripts/handoff_layout.tcl):
# no Liberty is read here, so the platform's units are set first, or its
# layer and via values are taken in ohms; M8 and M9 get the extraction
# rules' values, as in the top's final report. On release 1.1's top this
# gave the flow's SPEF.
set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um
source $::env(REC_SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REC_RCX_RULES)
write_spef $out/final.spef
