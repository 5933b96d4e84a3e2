# Picture of the routed top: signal and clock wires on M2 to M7 over the
# tiles and SRAMs, without the grid

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(TOP_BUILD)/final.def

# The grid's straps and rails would cover every wire at this scale
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

proc draw_picture {} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach layer {M1 M8 M9 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::fit
    save_image -resolution 0.15 $::env(TOP_BUILD)/final.png
}

gui::show draw_picture false
