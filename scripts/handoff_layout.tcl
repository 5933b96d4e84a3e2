# Hand-off views written from a routed DEF: the netlist with supply pins, or
# the parasitics of one corner

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set out $::env(HANDOFF_OUT)
switch $::env(HANDOFF_VIEW) {
    netlist {
        # Cells without signal pins (taps, fill, decaps) are left out, as in
        # the flow's netlist without supply pins.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {!$signals} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -include_pwr_gnd -remove_cells $physical $out
    }
    spef {
        # Layer and via resistance as the flow sets it before its own
        # extraction. M8 and M9 carry only the top's mesh and get the values
        # of the extraction rules, as in the top's final report. No Liberty
        # is read here, so the platform's units are set first, or its values
        # are taken in ohms and farads.
        set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3

        # ASAP7 has one set of rules, so every corner is model 0 of the same
        # file and the corners differ only in their name.
        define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
        extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
        write_spef $out
    }
    default {
        error "handoff_layout.tcl: unknown view $::env(HANDOFF_VIEW)"
    }
}
