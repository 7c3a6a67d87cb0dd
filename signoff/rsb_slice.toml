include = "signoff/rsb_slice.limits.toml"
design = "designs/rsb_slice.json"

[files]
synth = "build/rsb_slice/synth/rsb_slice.v"
def = "build/rsb_slice/final/rsb_slice.def"
gds = "build/rsb_slice/final/rsb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsb_slice.shift.sdc"]

# slice ports are flop to pin, with half the period on each side of the boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# power and IR drop on the power virus; 1.2 mW is added to each register file's own view of 3.16 mW, so each
# counts 4.36 mW, 5.44 mW at the 1.25 times that the drop limit is set for, above the required 1.5 mW
[power]
workload = "test=virus"
macro_mw.fakeregfile_128x64 = 1.2

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, chains are stitched by location after global placement, and the leaf clock gates take scan_en on their test enable"

# release 1.2: the guard band kept for later ECOs
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025
