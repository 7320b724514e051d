include = ["signoff/dmp_top_eco1.limits.toml", "signoff/dmp_top.bumps.toml"]
design = "designs/dmp_top_eco1.json"
patience = 3

[files]
synth = "build/eco1/top/synth/dmp_top.v"
def = "build/eco1/top/final/dmp_top.def"
gds = "build/eco1/top/final/dmp_top.gds"

# release 1.2's top, its own layout untouched, with the ECO partition in all eight places
[frozen]
start = "build/eco1/top/start/dmp_top.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "netlist", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/dmp_top.sdc"]
vars = { DMP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dmp_top.sdc"]
vars = { DMP_MODE = "shift" }

# the hardened partition, eight copies
# shift mode: the functional ports keep their budgets, the chains take half the 10 ns shift period
[[timing.port]]
name = ["cr_*"]
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[macro]]
name = "dmp_part"
lef = "build/eco1/part/views/dmp_part.lef"
gds = "build/eco1/part/final/dmp_part.gds"
lib = { slow = "build/eco1/part/views/dmp_part_SS.lib", typical = "build/eco1/part/views/dmp_part_TT.lib", fast = "build/eco1/part/views/dmp_part_FF.lib" }
report = "build/signoff/dmp_part_eco1/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops are swapped in after the floorplan and its chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-stage reset synchronizer"

# status toggle crossing from the aligner to the top's ring node (specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.u_status_tx.req", "u_node.u_status_rx.ack"]
reason = "request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aligner.u_status_tx.data_hold"]
to = ["u_node.status_copy"]
reason = "aligner status held until acknowledged; the ring node takes it when the synchronized request toggles"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the partitions' scan inputs: in func mode scan_en holds every scan multiplexer inside the partition on its data input, and shift mode times the chains against the shift clock"

# the top's netlist build stops when it instantiates the withdrawn macro
[[fault]]
name = "withdrawn_instance"
patch = "tests/faults/top_withdrawn_instance.patch"
command = "make synth-top-eco1"
says = "instance u_spare_memory of fakeregfile_128x64"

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
max = 0
