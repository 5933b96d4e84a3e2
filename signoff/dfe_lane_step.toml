# Lane tile with the new reset value of STEP: sign-off configuration
include = ["signoff/dfe_lane.limits.toml", "signoff/dfe_lane.ports.toml"]
design = "designs/dfe_lane_step.json"

# The released tile, which the patch starts from, and the patch's output
[vars]
released = "build/eco/dfe_lane"
step_root = "build/step"

# The patched RTL's own synthesis is the reference of the equivalence check.
[files]
synth = "$step_root/dfe_lane/synth/synth.v"
def = "$step_root/dfe_lane/final.def"
gds = "$step_root/dfe_lane/final.gds"

# The patch puts in the new reset cones of u_node.u_step.value and copy,
# takes out the gates that no longer drive anything, and reroutes only the
# nets that changed. Every other cell keeps its place, and the clock network,
# pins and die stay as released. A filler or decap that gives way to a new
# cell counts as no change, so none is listed. The changed nets run on
# every wiring layer of the tile, M1 to M6, so no layer is held whole.
[frozen]
start = "$released/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = [
  "_33795_", "_33796_", "_33797_", "_33799_", "_33801_", "_33804_", "_33806_", "_33807_",
  "_33808_", "_33810_", "_33811_", "_33813_", "_33815_", "_33816_", "_33818_", "_33822_",
  "_33824_", "_33826_", "_33828_", "_33901_", "_34041_", "_34042_", "_34044_", "_34045_",
  "_34046_", "_34047_", "_34048_", "_34049_", "_34051_", "_34053_", "_34055_", "_34057_",
  "hold3238", "hold3239", "hold3240", "hold3241"
]
layers = []
reason = "the data cones of STEP's twelve changed bits, in value and in copy, are replaced, and the 36 old gates that fed them alone are removed"

# Goals at the patch's own figures, so that a later run of the patch that
# costs more fails. The released ECO's figures are those of eco-lane-6.

# Released 0.0217 mW. The new cones, their slew and hold buffers add about
# 0.13 uW (eco/leakage.tcl), so 0.0220 mW at most.
[[goal]]
figure = "leakage_power_mw"
max = 0.0220

# Released 15.08 mW, on the same workload: no more than that.
[[goal]]
figure = "power_mw"
max = 15.08

# Released 0, since the swaps added nothing. Here the 142 gates of the new
# cones, which reach back to registers and ports, a buffer on scan_mode, 7
# slew buffers and 19 hold buffers.
[[goal]]
figure = "cells_added"
max = 169

# Released 0. Here the 36 old gates that fed only the changed registers.
[[goal]]
figure = "cells_removed"
max = 36

# Released 0
[[goal]]
figure = "cells_moved"
max = 0

# Released 0, since the swaps changed no wire. Here the new and changed
# nets, the removed ones, and 10 that the router moved to make way.
[[goal]]
figure = "nets_rerouted"
max = 347

# Released 27,761. Here 36 fewer and 169 more.
[[goal]]
figure = "placed_cells"
min = 27894
max = 27894

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# Crossings
# The ring node's channel between rclk and dclk (Larimar-DFE interface,
# section The node state machine), and the raw resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_control.req", "u_node.u_receiver.req_s4", "u_node.u_receiver.cfg_ready"]
reason = "req, ack (req_s4) and cfg_ready are levels of the four-phase handshake, each taken through a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_control.hold_addr", "u_node.u_control.hold_data"]
reason = "the holding registers are loaded with req and stay unchanged until ack_s2 falls. The copies, the snapshot and the forced accumulator values take them on the copy clock and load, which open only on the rising edge of the synchronized request (req_s2 and not req_s3)"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_ctrl.copy", "u_node.u_step.copy", "u_node.u_h1.copy", "u_node.g_level[*].u_level.copy", "u_node.g_tap[*].u_amp.copy", "u_node.g_tap[*].u_pos.copy"]
reason = "the dclk copies change only in a transfer. Their rclk registers read them back in READBACK while the synchronized acknowledge ack_s2 is low, when no transfer is in flight"

[[crossing]]
scheme = "qualified"
from = ["u_node.snap_h1", "u_node.snap_level", "u_node.snap_amp", "u_node.snap_pos"]
reason = "the dclk snapshot register loads at the start of the SNAP transfer, and the rclk shadows take it when the transfer finishes, on the rising synchronized acknowledge ack_s2"

[[crossing]]
scheme = "reset"
from = ["drst_n"]
to = ["u_dclk_reset.stage"]
modes = ["func"]
reason = "the raw dclk reset clears its two-stage reset synchronizer asynchronously, and the release leaves it on dclk"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rclk_reset.stage"]
modes = ["func"]
reason = "the raw rclk reset clears its two-stage reset synchronizer asynchronously, and the release leaves it on rclk"

# In test mode the reset synchronizers are bypassed and the reset ports drive
# every register's reset directly (Larimar-DFE interface, section Test mode).
[[crossing]]
scheme = "other"
from = ["drst_n", "rrst_n"]
modes = ["shift"]
reason = "in test mode the tester holds both reset ports steady through shift and capture, and the bypass passes them to the resets of both domains, which the test clock mux has put on dclk"
