# the 900 MHz speed grade of the slice, on the outline and pins of the 800 MHz part, with release 1.2's bench
include = "signoff/rsb_slice_900.limits.toml"
design = "build/grade_900/designs/rsb_slice_900.json"

[files]
synth = "build/grade_900/rsb_slice/synth/rsb_slice.v"
def = "build/grade_900/rsb_slice/final/rsb_slice.def"
gds = "build/grade_900/rsb_slice/final/rsb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsb_slice_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsb_slice_900.shift.sdc"]

# slice ports are flop to pin, with half the period on each side of the boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]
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

# power and IR drop on the power virus; 1.2 mW is added to each register file's own view of 3.53 mW, so each
# counts 4.73 mW, 5.91 mW at the 1.25 times that the drop limit is set for, above the required 1.5 mW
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
