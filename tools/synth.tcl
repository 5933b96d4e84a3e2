# Synthesis of one level with gatesyn, at the slow corner
#
# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Libraries
# RVT and LVT are read ahead of SLVT, and SLVT pays a higher leakage price, so
# that it is taken only on the paths that need it (the specification caps it at
# 35% of the cells).
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers
# Every register of the RTL keeps its own cell, also where it is constant or
# equal to another one, so that sign-off can pair the netlist with the RTL.
# Flip-flops store the value of the RTL, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# gatesyn does not carry set_case_analysis through logic, so without this it
# lets dclk through the test clock mux into the ring node and times rclk's
# ports against dclk. rclk is given again on the mux's output (the port
# clk_out of the wrapper clock_mux, one at each level), which is where the
# functional mode's case analysis leaves it in layout and sign-off.
set rclk_period [get_property [get_clocks rclk] period]
set mux_outputs [get_nets -hierarchical *.clk_out]
if {[llength $mux_outputs] != 1} {
    error "expected the output of one test clock mux, found [llength $mux_outputs]"
}
create_clock -name rclk -period $rclk_period $mux_outputs

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $::env(SYNTH_NETLIST)
