# Top, functional mode (ps, fF)

# Clocks
create_clock -name dclk -period 941 [get_ports dclk]
set_clock_uncertainty -setup 30 [get_clocks dclk]
set_clock_uncertainty -hold 10 [get_clocks dclk]

create_clock -name rclk -period 8000 [get_ports rclk]
set_clock_uncertainty -setup 200 [get_clocks rclk]
set_clock_uncertainty -hold 200 [get_clocks rclk]

# The functional mode: the test clock muxes pass rclk to the ring root and
# to each tile's ring node, and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is held at 0 in use, so every flop takes D and the clock gates
# follow their enables. The shift paths and scan_en's own budget are timed
# in the shift mode, where scan_en is free.
set_case_analysis 0 [get_ports scan_en]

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
# The front end and FEC budgets and the ring's are the specification's.
# The scan ports get the share of the clock that the pattern generator and
# the signature register take in shift mode, 40% on each side. scan_en
# takes the scan inputs' budget too, though the case analysis above holds
# it, so that its budget reads the same in both modes.
source /opt/signoff/sdc.tcl
set dclk_edge [at_mean_arrival dclk]
set rclk_edge [at_mean_arrival rclk]

set front_end [get_ports {fe_data[*] fe_valid[*]}]
set_input_delay {*}$dclk_edge -max 330 $front_end
set_input_delay {*}$dclk_edge -min 0 $front_end

set decoder [get_ports {fec_data[*] fec_valid[*]}]
set_output_delay {*}$dclk_edge -max 470 $decoder
set_output_delay {*}$dclk_edge -min 0 $decoder

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$dclk_edge -max 376 $scan_inputs
set_input_delay {*}$dclk_edge -min 0 $scan_inputs

set_output_delay {*}$dclk_edge -max 376 [get_ports {scan_out[*]}]
set_output_delay {*}$dclk_edge -min 0 [get_ports {scan_out[*]}]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$rclk_edge -max 3600 $ring_inputs
set_input_delay {*}$rclk_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$rclk_edge -max 3600 $ring_outputs
set_output_delay {*}$rclk_edge -min 0 $ring_outputs

# Crossings
# dclk and rclk are asynchronous. Every crossing goes through a synchronizer
# or carries data that a synchronized request or acknowledge qualifies, which
# samples it two or more cycles of the receiving clock after it was launched.
# One dclk period bounds the data's skew against its qualifier in both
# directions, and hold does not apply between the two clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks dclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks dclk] -to [get_clocks rclk]

# The raw resets are asynchronous, and in this mode they reach only the
# first flop of a synchronizer on their own clock, four flops at the top and
# two in each tile, whose later flops take up a metastable sample. One dclk
# period bounds the wire, and hold does not apply.
# The tiles' views time their reset pins as data, so the raw resets also get
# an arrival at the clock edge, or those pins count as unconstrained.
set_input_delay 0 -clock dclk [get_ports drst_n]
set_input_delay 0 -clock rclk [get_ports rrst_n]
set reset_inputs [get_ports {drst_n rrst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
