# Top, scan shift and capture at 100 MHz (ps, fF)

# Clocks
create_clock -name dclk -period 10000 [get_ports dclk]
set_clock_uncertainty -setup 30 [get_clocks dclk]
set_clock_uncertainty -hold 10 [get_clocks dclk]

# rclk gets no clock in test mode, where the test clock muxes clock the ring
# root and the tiles' ring nodes from dclk. Its port is timed as a plain
# input below.

# Test mode: the test clock muxes clock the ring domains from dclk, the reset
# ports drive the resets directly, and the SRAMs are blocked. scan_en stays
# free, so that both shift and capture are timed, the crossings merged by the
# muxes included.
set_case_analysis 1 [get_ports scan_mode]

# Derates
# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The pattern generator and the signature register sit beside the block and
# take 40% of the test clock on each side.
source /opt/signoff/sdc.tcl
set dclk_edge [at_mean_arrival dclk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$dclk_edge -max 4000 $inputs
set_input_delay {*}$dclk_edge -min 0 $inputs
set_output_delay {*}$dclk_edge -max 4000 [all_outputs]
set_output_delay {*}$dclk_edge -min 0 [all_outputs]
