include = ["signoff/acrux_rsb.limits.toml", "signoff/acrux_rsb.bumps.toml"]
design = "designs/acrux_rsb.json"

[vars]
slice = "build/rsb_slice/views"

[files]
synth = "build/acrux_rsb/synth/acrux_rsb.v"
def = "build/acrux_rsb/final/acrux_rsb.def"
gds = "build/acrux_rsb/final/acrux_rsb.gds"

[[mode]]
name = "func"
sdc = ["constraints/acrux_rsb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acrux_rsb.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rsb_slice"
lef = "$slice/rsb_slice.lef"
gds = "$slice/rsb_slice.gds"
lib = { slow = "$slice/rsb_slice_slow.lib", typical = "$slice/rsb_slice_typical.lib", fast = "$slice/rsb_slice_fast.lib" }

# power and drop on the power virus; each slice counts with its own run's power, and the bumps feed the M9
# straps under their pads
[power]
workload = "test=virus"

[[rebuilt]]
committed = "signoff/acrux_rsb.bumps.toml"
built = "build/acrux_rsb/flow/bumps.toml"

# register crossing between hclk and core_clk, a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q"]
reason = "request of the register handshake, from hclk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_q", "u_regs.core_up_q"]
reason = "acknowledge of the register handshake and the core domain's status, from core_clk into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_word_q", "u_regs.cross_write_q", "u_regs.cross_data_q"]
reason = "address, direction and data of a register access, held on the hclk side from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_q"]
reason = "read snapshot, held on the core side from the acknowledge until the next request"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_reset.u_bus_reset_sync.first_stage"]
modes = ["func"]
reason = "the core domain takes its own copy of the bus reset through a synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the bus reset is released on an hclk edge, as AHB-Lite requires, so the hclk domain takes it as a synchronous reset, timed by its input delay against hclk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_slice*/scan_in*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, the seventeen chains through the slices and the top's flops are stitched by location after global placement, and the leaf clock gates take scan_en on their test enable"
