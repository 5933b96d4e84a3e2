# Picture of the patched tile: the patch's cells and the nets that it routed,
# over the placement

foreach lef $::env(STEP_LEFS) { read_lef $lef }
read_def $::env(STEP_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set routed [open $::env(STEP_ROUTED)]
  foreach name [split [string trim [read $routed]] \n] {
    set net [[ord::get_db_block] findNet $name]
    if {$net != "NULL"} { gui::select Net $name }
  }
  close $routed
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match step_eco_* [$inst getName]] || [string match hold* [$inst getName]]} {
      if {[lsearch -exact $::env(STEP_NEW) [$inst getName]] >= 0} { gui::highlight_inst [$inst getName] 0 }
    }
  }
  gui::fit
  save_image -resolution 0.03 $::env(STEP_PICTURE)
}

gui::show draw_picture false
