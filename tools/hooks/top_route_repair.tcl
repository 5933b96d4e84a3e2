# laypnr: repair on the extracted wires after detailed routing, in every
# mode that flow/dfe_top/route_repair.tcl has set up
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_routed_timing -setup_margin 10 -hold_margin 10 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_dont_use $delay_cells
