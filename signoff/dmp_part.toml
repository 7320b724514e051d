include = "signoff/dmp_part.limits.toml"
design = "designs/dmp_part.json"

[files]
synth = "build/part/synth/dmp_part.v"
def = "build/part/final/dmp_part.def"
gds = "build/part/final/dmp_part.gds"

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
name = ["ring_in_*", "ring_rst_n"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
