# Top: sign-off configuration
include = ["signoff/dfe_top.limits.toml", "signoff/dfe_top.ports.toml"]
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
