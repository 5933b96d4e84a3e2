# Top after the leakage recovery, on the tile's ECO views: sign-off
# configuration
include = ["signoff/dfe_top.limits.toml", "signoff/dfe_top.ports.toml", "signoff/dfe_top.bumps.toml"]
design = "designs/dfe_top.json"

# The closed layout, which the ECO starts from, and the tile ECO's own run
[vars]
closed = "build/flow_top/dfe_top"
lane_report = "build/signoff/dfe_lane_eco/report.json"

[files]
synth = "$closed/synth.v"
def = "build/eco/dfe_top/final.def"
gds = "build/eco/dfe_top/final.gds"

# The ECO changes only cells' flavours: a swap counts as a resize, and
# every cell, place, pin and wire of the closed layout stays.
[frozen]
start = "$closed/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "leakage recovery by Vt swaps of like footprint and pin shapes; the clock network keeps its Vt"

# Leakage at TT below the closed top's 0.5370 mW (top-route-14), total
# power no higher than its 162.04 mW, and nothing added, removed or moved
[[goal]]
figure = "leakage_power_mw"
max = 0.5369

[[goal]]
figure = "power_mw"
max = 162.04

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "placed_cells"
min = 28039
max = 28039

[[mode]]
name = "func"
sdc = ["constraints/dfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top_shift.sdc"]

# The tile, hardened once and placed eight times
[[macro]]
name = "dfe_lane"
lef = "build/eco/dfe_lane/views/dfe_lane.lef"
gds = "build/eco/dfe_lane/final.gds"
lib = { slow = "build/eco/dfe_lane/views/dfe_lane_SS.lib", typical = "build/eco/dfe_lane/views/dfe_lane_TT.lib", fast = "build/eco/dfe_lane/views/dfe_lane_FF.lib" }
report = "$lane_report"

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
reason = "the raw dclk reset clears the top's four-stage reset synchronizer asynchronously, and the release leaves it on dclk"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rclk_reset.stage"]
modes = ["func"]
reason = "the raw rclk reset clears the top's four-stage reset synchronizer asynchronously, and the release leaves it on rclk"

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
