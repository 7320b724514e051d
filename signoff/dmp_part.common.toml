[files]
synth = "build/part/synth/dmp_part.v"
def = "build/part/final/dmp_part.def"
gds = "build/part/final/dmp_part.gds"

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
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_core_link.u_ring_rst_sync.stage1"]
reason = "the ring reset pin into a two-flop synchronizer in the core, whose output holds the configuration receiver in reset and flushes the status sender's request while the ring side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.u_status_tx.data_hold"]
reason = "status snapshot changed only while the sender is idle (its reset waits for the acknowledge, and the ring reset's flush leaves it as it is); the ring side takes it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_tx.data_hold"]
reason = "configuration changed only while the sender is idle (the ring reset flushes the request and leaves the data as it is); the core takes it when the synchronized request toggles"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a mode pin of the block's test interface; inside the partition only scan_en acts, on the clock gates and the scan flip-flops, and the pin stays so that the partition's test ports match the block's"

# the partition's netlist build stops when a bank is built on the withdrawn macro
[[fault]]
name = "withdrawn_bank"
patch = "tests/faults/part_withdrawn_bank.patch"
command = "make synth-part"
says = "instance u_low of fakeregfile_128x64"
