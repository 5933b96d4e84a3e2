# Top: sign-off configuration
include = ["signoff/dfe_top.limits.toml", "signoff/dfe_top.ports.toml", "signoff/dfe_top.bumps.toml"]
design = "designs/dfe_top.json"

[files]
synth = "build/flow_top/dfe_top/synth.v"
def = "build/flow_top/dfe_top/final.def"
gds = "build/flow_top/dfe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top_shift.sdc"]

# The tile, hardened once and placed eight times
[[macro]]
name = "dfe_lane"
lef = "build/flow/dfe_lane/views/dfe_lane.lef"
gds = "build/flow/dfe_lane/final.gds"
lib = { slow = "build/flow/dfe_lane/views/dfe_lane_SS.lib", typical = "build/flow/dfe_lane/views/dfe_lane_TT.lib", fast = "build/flow/dfe_lane/views/dfe_lane_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# Crossings
# The ring root's channel between rclk and dclk, as in each lane's node
# (Larimar-DFE interface, section The node state machine), the capture's
# busy level, and the raw resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_root.u_control.req", "u_root.u_receiver.req_s4", "u_root.u_receiver.cfg_ready", "u_capture.cap_busy"]
reason = "req, ack (req_s4) and cfg_ready are levels of the root's four-phase handshake, and cap_busy the capture's busy level, each taken through a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_root.u_control.hold_addr", "u_root.u_control.hold_data"]
reason = "the holding registers are loaded with req and stay unchanged until ack_s2 falls. The copies, the snapshot, the fetch and the SRAM read take them on the copy clock and load, which open only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_root.u_start.copy", "u_root.u_lane.copy"]
reason = "the dclk copies of CAP_CTRL change only in a transfer. Their rclk registers read them back in READBACK while the synchronized acknowledge ack_s2 is low, when no transfer is in flight"

[[crossing]]
scheme = "qualified"
from = ["u_root.snap_state", "u_capture.fetch_word"]
reason = "the snapshot register and the fetched capture word load during their transfer (SNAP, CAP_ADDR), and the rclk shadow and capture word take them when the transfer finishes, on the rising synchronized acknowledge ack_s2"

[[crossing]]
scheme = "reset"
from = ["drst_n"]
to = ["u_dclk_reset.stage"]
modes = ["func"]
reason = "the raw dclk reset enters only the first stage of the top's four-stage reset synchronizer on dclk, so both its assertion and its release leave the last stage on a dclk edge"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rclk_reset.stage"]
modes = ["func"]
reason = "the raw rclk reset enters only the first stage of the top's four-stage reset synchronizer on rclk, so both its assertion and its release leave the last stage on an rclk edge"

[[crossing]]
scheme = "other"
from = ["drst_n", "rrst_n"]
to = ["u_lane*.drst_n", "u_lane*.rrst_n"]
modes = ["func"]
reason = "each tile takes the raw resets at its pins into two-stage reset synchronizers of its own, which the tile's sign-off checks"

# In test mode the reset synchronizers are bypassed and the reset ports drive
# every register's reset directly (Larimar-DFE interface, section Test mode).
[[crossing]]
scheme = "other"
from = ["drst_n", "rrst_n"]
modes = ["shift"]
reason = "in test mode the tester holds both reset ports steady through shift and capture, and the bypass passes them to the resets of both domains, which the test clock mux has put on dclk"
