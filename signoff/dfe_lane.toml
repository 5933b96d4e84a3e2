# Lane tile: sign-off configuration
include = ["signoff/dfe_lane.limits.toml", "signoff/dfe_lane.ports.toml"]
design = "designs/dfe_lane.json"

[files]
synth = "build/flow/dfe_lane/synth.v"
def = "build/flow/dfe_lane/final.def"
gds = "build/flow/dfe_lane/final.gds"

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
reason = "the raw dclk reset enters only the first stage of its two-stage reset synchronizer on dclk, so both its assertion and its release leave the last stage on a dclk edge"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rclk_reset.stage"]
modes = ["func"]
reason = "the raw rclk reset enters only the first stage of its two-stage reset synchronizer on rclk, so both its assertion and its release leave the last stage on an rclk edge"

# In test mode the reset synchronizers are bypassed and the reset ports drive
# every register's reset directly (Larimar-DFE interface, section Test mode).
[[crossing]]
scheme = "other"
from = ["drst_n", "rrst_n"]
modes = ["shift"]
reason = "in test mode the tester holds both reset ports steady through shift and capture, and the bypass passes them to the resets of both domains, which the test clock mux has put on dclk"
