# Slack of the paths through the patch, one mode at one corner

set mode $::env(STEP_MODE)
set corner $::env(STEP_CORNER)
foreach lef $::env(STEP_LEFS) { read_lef $lef }
foreach lib $::env(STEP_LIBS) { read_liberty $lib }
read_def $::env(STEP_DEF)
read_spef $::env(STEP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STEP_SDC)
set_propagated_clock [all_clocks]
set sta_crpr_enabled 0

set registers [get_cells -quiet $::env(STEP_REGISTERS)]
set patch [get_cells -quiet $::env(STEP_CELLS)]
set report [open $::env(STEP_REPORT) w]
foreach {kind path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  puts $report [format "%s %s %s worst %.2f ps" $mode $corner $kind $worst]
  set to_registers [get_property [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1000 -sort_by_slack -to [get_pins -of_objects $registers -filter "name == D"]] 0] slack]
  puts $report [format "%s %s %s to_patched_registers %.2f ps" $mode $corner $kind $to_registers]
  if {[llength $patch] > 0} {
    set through [get_property [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1000 -sort_by_slack -through [get_pins -of_objects $patch -filter "direction == output"]] 0] slack]
    puts $report [format "%s %s %s through_patch %.2f ps" $mode $corner $kind $through]
  }
}
close $report
if {[info exists ::env(STEP_DETAIL)]} {
  report_checks -path_delay $::env(STEP_DETAIL) -fields {fanout cap slew} -digits 1 -format full_clock_expanded
}
