kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.969697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# carrier-recovery input
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.390]

# decoder output
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.485]

# register ring, in every mode
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

# outline fixed at RTL freeze: 606 x 205 um, about 3:1
[[goal]]
figure = "die_area_um2"
min = 124100
max = 124360
