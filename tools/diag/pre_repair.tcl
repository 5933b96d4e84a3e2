# The routed top as the repair after detailed routing found it: the
# globally routed database of the top's flow, routed in detail as the
# flow's route step does, before that step's repair; and the router's own
# hold timing of every endpoint at FF in both modes, as the repair sets it
# up (its modes, its extraction), for make recovery-cause.
#
# Inputs (environment): CAUSE_OUT, CAUSE_FLOW_DIR (flow/dfe_top)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(CAUSE_FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
detailed_route -droute_end_iter 64 -verbose 1
set out $::env(CAUSE_OUT)
write_db $out/pre_repair.odb
write_def $out/pre_repair.def
source $::env(CAUSE_FLOW_DIR)/modes.tcl
top_modes
extract_parasitics -ext_model_file $::env(RCX_RULES) -selective
foreach {mode scene} {func ff shift shift_ff} {
  set_mode $mode
  report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $out/router_${mode}_FF.ends
}
