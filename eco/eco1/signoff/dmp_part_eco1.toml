include = "signoff/dmp_part_eco1.limits.toml"
design = "designs/dmp_part_eco1.json"

[files]
synth = "build/eco1/part/synth/dmp_part.v"
def = "build/eco1/part/final/dmp_part.def"
gds = "build/eco1/part/final/dmp_part.gds"

# a metal-only change on release 1.2's routed partition
[frozen]
start = "build/part/final/dmp_part.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/dmp_part.sdc"]
vars = { DMP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dmp_part.sdc"]
vars = { DMP_MODE = "shift" }

# port budgets of the partition, derived in the specification (Partition port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["cr_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["dec_*", "cfg_ready"]
modes = ["func"]
output_ns = [0.0, 0.450]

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
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.450]

# shift mode: the data ports keep their functional budgets, the chains take half the 10 ns shift period
[[timing.port]]
name = ["cr_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["dec_*", "cfg_ready"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# toggle crossings between clk and ring_clk (specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.u_config_rx.ack", "u_core_link.u_status_tx.req", "u_ring_node.u_config_tx.req", "u_ring_node.u_status_rx.ack"]
reason = "request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.u_status_tx.data_hold"]
reason = "status snapshot held until acknowledged; the ring side takes it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_tx.data_hold"]
reason = "configuration held until acknowledged; the core takes it when the synchronized request toggles"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a mode pin of the block's test interface; inside the partition only scan_en acts, on the clock gates and the scan flip-flops, and the pin stays so that the partition's test ports match the block's"

# the partition's netlist build stops when a bank is built on the withdrawn macro
[[fault]]
name = "withdrawn_bank"
patch = "tests/faults/part_withdrawn_bank.patch"
command = "make synth-part-eco1"
says = "instance u_low of fakeregfile_128x64"

# the change's own bounds, derived in the specification (ECO 1)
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
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27
