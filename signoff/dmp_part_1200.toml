include = ["signoff/dmp_part_1200.limits.toml", "signoff/dmp_part.common.toml"]
design = "designs/dmp_part_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/dmp_part.sdc"]
vars = { DMP_MODE = "func", DMP_CORE_PERIOD = "833.333" }

[[mode]]
name = "shift"
sdc = ["constraints/dmp_part.sdc"]
vars = { DMP_MODE = "shift", DMP_CORE_PERIOD = "833.333" }

# port budgets of the partition, derived in the specification (Partition port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["cr_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["dec_*", "cfg_ready"]
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["ring_in_*", "ring_rst_n", "scan_in[8]"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*", "scan_out[8]"]
output_ns = [0.0, 4.5]

# core chains in functional mode, timed like the data ports beside them
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.385]

# shift mode: the data ports keep their functional budgets, the chains take half the 10 ns shift period
[[timing.port]]
name = ["cr_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["dec_*", "cfg_ready"]
modes = ["shift"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["shift"]
output_ns = [0.0, 5.0]
