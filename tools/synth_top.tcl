# Synthesis of the top with gatesyn, the lane tile left as a black box
#
# Run as: gatesyn tools/synth_top.tcl, with the variables that tools/top.mk
# sets on its command line.

set out_dir $::env(TOP_SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Libraries
# The SRAM's Liberty and the tile's view come after the cells, because the
# first file sets the time unit.
read_liberty {*}$::env(TOP_SYNTH_LIBS)
set_dont_use $::env(TOP_SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $::env(TOP_SYNTH_LEAK_PRICE)]

# Sources
# The tile is hardened on its own and placed eight times, so only its ports
# are read here.
read_rtl -top dfe_top -blackbox dfe_lane {*}$::env(TOP_RTL_FILES)

# Registers
# Every register keeps its own cell and the polarity of the RTL, as in the
# tile, so that sign-off can pair the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(TOP_SYNTH_SDC)

# gatesyn does not carry set_case_analysis through logic, so rclk is given
# again at the test clock mux's output, where the functional mode leaves it.
# A module instance reads "module" as its ref_name, so the mux is found by its
# instance name.
set rclk_period [get_property [get_clocks rclk] period]
foreach mux [get_cells -hierarchical *rclk_mux] {
    create_clock -name rclk -period $rclk_period [get_nets [get_full_name $mux].clk_out]
}

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $::env(TOP_SYNTH_NETLIST)
