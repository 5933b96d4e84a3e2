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
