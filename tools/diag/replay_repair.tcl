# The hold repair after detailed routing, replayed on the pre-repair top
# (pre_repair.tcl) with the flow's margin and CAUSE_REPAIR_ARGS, and its own
# hold timing of every endpoint at FF in both modes right after it, for
# make recovery-cause. The delay cells are freed for it, as in the flow's
# hook.
#
# Inputs (environment): CAUSE_OUT, CAUSE_PRE, CAUSE_FLOW_DIR, CAUSE_REPAIR_ARGS
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CAUSE_PRE)/pre_repair.odb
source $::env(CAUSE_FLOW_DIR)/modes.tcl
top_modes
foreach mode {func shift} { set_mode $mode; set_max_transition 250 [current_design] }
set_mode func
extract_parasitics -ext_model_file $::env(RCX_RULES) -selective
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 {*}$::env(CAUSE_REPAIR_ARGS)
set_dont_use $delay_cells
set out $::env(CAUSE_OUT)
foreach {mode scene} {func ff shift shift_ff} {
  set_mode $mode
  report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $out/working_${mode}_FF.ends
}
