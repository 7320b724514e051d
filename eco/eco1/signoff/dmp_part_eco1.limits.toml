kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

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

[power]
macro_mw.fakeregfile_64x64 = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 4

[[goal]]
figure = "read_latency_over_k"
value = "bench_read_latency_cycles - bench_candidates_per_element"
max = 6

# outline fixed at RTL freeze: 69.12 x 178.2 um, sized at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 12300
max = 12330
