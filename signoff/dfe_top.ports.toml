# Top: scan port budgets in the functional mode, the share that the pattern
# generator and signature register take in shift mode (40% of 941 ps). scan_en
# is static in this mode and gets the whole cycle.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
