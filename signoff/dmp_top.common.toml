[files]
synth = "build/top/synth/dmp_top.v"
def = "build/top/final/dmp_top.def"
gds = "build/top/final/dmp_top.gds"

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
reason = "aligner status changed only while the sender is idle (its reset waits for the acknowledge, and the ring reset's flush leaves it as it is); the ring node takes it when the synchronized request toggles"

# the top's synchronized ring reset into the core, where it flushes the
# aligner's status request (specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage2"]
to = ["u_aligner.u_ring_rst_sync.stage1"]
reason = "the ring reset synchronizer's output into a two-flop synchronizer on clk, whose output flushes the aligner's status request while the ring side is in reset"

[[crossing]]
scheme = "other"
from = ["part_ring_rst_n"]
to = ["u_part*.ring_rst_n"]
reason = "the ring reset's spine register into each partition's ring_rst_n pin, which the partition registers on ring_clk and also takes into clk through a two-flop synchronizer of its own that holds the configuration receiver; the partition's sign-off proves that synchronizer (its ring_rst_n crossing entry)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the partitions' scan inputs: in func mode scan_en holds every scan multiplexer inside the partition on its data input, and shift mode times the chains against the shift clock"

# the top's netlist build stops when it instantiates the withdrawn macro
[[fault]]
name = "withdrawn_instance"
patch = "tests/faults/top_withdrawn_instance.patch"
command = "make synth-top"
says = "instance u_spare_memory of fakeregfile_128x64"
