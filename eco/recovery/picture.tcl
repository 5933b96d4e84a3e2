# Picture of the recovered top: the nets that the ECO routed again
# (selected) and the fill that took the removed hold buffers' places
# (highlighted), over the placement
#
# Inputs (environment): REC_LEFS, REC_DEF, REC_ROUTED, REC_PICTURE

foreach lef $::env(REC_LEFS) { read_lef $lef }
read_def $::env(REC_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set routed [open $::env(REC_ROUTED)]
  foreach name [split [string trim [read $routed]] \n] {
    if {[[ord::get_db_block] findNet $name] != "NULL"} { gui::select Net $name }
  }
  close $routed
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RECOVERY_FILL_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
  }
  gui::fit
  save_image -resolution 0.1 $::env(REC_PICTURE)
}

gui::show draw_picture false
