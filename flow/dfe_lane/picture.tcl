# Picture of the placed tile, its registers coloured by stage
#
#   green T0, yellow T1, cyan T2, magenta T3 and history, red adaptation,
#   dark green ring node, dark magenta T4; other cells grey

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(LEVEL_BUILD)/placed.def

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    set stages {
        0 {samples*}
        1 {u_window.*}
        2 {u_slicer.*}
        3 {u_resolve.* u_history.*}
        4 {u_adapt.*}
        5 {u_node.*}
        6 {dec_data* dec_valid*}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        foreach {colour patterns} $stages {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { gui::highlight_inst $name $colour }
            }
        }
    }
    gui::fit
    save_image -resolution 0.06 $::env(LEVEL_BUILD)/placed.png
}

gui::show draw_picture false
