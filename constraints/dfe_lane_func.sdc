# Lane tile, functional mode (ps, fF)

# Clocks
create_clock -name dclk -period 941 [get_ports dclk]
set_clock_uncertainty -setup 30 [get_clocks dclk]
set_clock_uncertainty -hold 10 [get_clocks dclk]

create_clock -name rclk -period 8000 [get_ports rclk]
set_clock_uncertainty -setup 200 [get_clocks rclk]
set_clock_uncertainty -hold 200 [get_clocks rclk]

# The functional mode: the test clock mux passes rclk to the ring node, and
# the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# Both pipeline ports are registered on each side, so the budgets come from
# the top's stages between its feeder registers and T0, and between T4 and
# its output registers, each 941 - 30 = 911 ps long.
#
#   smp_*  The feeder flop's clock-to-output at the slow corner (SDFHx1, about
#          110 ps with derate) and up to 30 um of buffered wire from the
#          feeder strip to the pin take about 250 ps. The tile keeps the
#          other 661 ps for the test mode gating and T0's setup. The earliest
#          arrival is the feeder's clock-to-output at the fast corner, 24 ps
#          for SLVT with derate, so the minimum is 20 ps.
#  dec_*   From the pin the decisions cross over the SRAMs to the output strip,
#          up to 125 um, which takes two repeaters and about 120 ps of wire,
#          then the output flop's setup (about 60 ps) and a skew allowance.
#          The outside takes 250 ps, and the tile has 661 ps from T4's clock
#          to the pin. No hold credit is taken outside, so the minimum is 0.
#  scan_*  scan_in comes from the top's flops that lengthen each chain, and
#          scan_out goes to the top's port, so they get the same 250 ps as
#          the pipeline ports. scan_en is held at 0 in use, but is timed here
#          with the same budget so that the shift paths get hold repair in the
#          flow.
#  ring_*  A frame moves from one tile's ring_out register to the next tile's
#          ring_in register in one rclk cycle, 8000 - 200 = 7800 ps, through
#          a channel of at most 12 um. Each side is given the same 3600 ps
#          outside that the top's ring ports have, leaving 4200 ps inside
#          each tile and 300 ps for the channel. These budgets alone do not
#          guarantee a hop, since 4200 + 300 + 4200 = 8700 ps is more than
#          7800 ps. The top's sign-off and the flat timing time each hop.
source /opt/signoff/sdc.tcl
set dclk_edge [at_mean_arrival dclk]
set rclk_edge [at_mean_arrival rclk]

set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$dclk_edge -max 250 $sample_inputs
set_input_delay {*}$dclk_edge -min 20 $sample_inputs

set decision_outputs [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$dclk_edge -max 250 $decision_outputs
set_output_delay {*}$dclk_edge -min 0 $decision_outputs

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$dclk_edge -max 250 $scan_inputs
set_input_delay {*}$dclk_edge -min 20 $scan_inputs
set_output_delay {*}$dclk_edge -max 250 [get_ports {scan_out[*]}]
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
# first flop of a two-flop synchronizer on their own clock, whose second flop
# takes up a metastable sample. One dclk period bounds the wire, and hold
# does not apply. The first flops time the raw resets as data, so each gets an
# arrival at its own clock's edge, or those endpoints count as unconstrained.
set_input_delay 0 -clock dclk [get_ports drst_n]
set_input_delay 0 -clock rclk [get_ports rrst_n]
set reset_inputs [get_ports {drst_n rrst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
