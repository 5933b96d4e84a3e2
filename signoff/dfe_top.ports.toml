# Top: scan port budgets in the functional mode, the share that the pattern
# generator and signature register take in shift mode (40% of 941 ps). scan_en
# is held at 0 in this mode and takes the same budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
