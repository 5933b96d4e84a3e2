# Lane tile: port budgets, from the top's stages across the tile's edges
# (derived in constraints/dfe_lane_func.sdc). Times count from the mean
# clock arrival at the registers.

# Functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.020, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.250]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.020, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: the pattern generator and signature register sit beside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
