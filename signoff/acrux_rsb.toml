include = ["signoff/acrux_rsb.limits.toml", "signoff/acrux_rsb.bumps.toml"]
design = "designs/acrux_rsb.json"

# a trial layout built with TOP_BUILD elsewhere is judged with -D top=ITS_FOLDER
[vars]
slice = "build/rsb_slice/views"
top = "build/acrux_rsb"

[files]
synth = "$top/synth/acrux_rsb.v"
def = "$top/final/acrux_rsb.def"
gds = "$top/final/acrux_rsb.gds"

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

# ports the specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "nack0_data[44]", "nack0_data[45]", "nack0_data[46]", "nack0_data[47]", "nack0_data[48]", "nack0_data[49]",
  "nack0_data[50]", "nack0_data[51]", "nack0_data[52]", "nack0_data[53]", "nack0_data[54]", "nack0_data[55]",
  "nack0_data[56]", "nack0_data[57]", "nack0_data[58]", "nack0_data[59]", "nack0_data[60]", "nack0_data[61]",
  "nack0_data[62]", "nack0_data[63]", "nack1_data[44]", "nack1_data[45]", "nack1_data[46]", "nack1_data[47]",
  "nack1_data[48]", "nack1_data[49]", "nack1_data[50]", "nack1_data[51]", "nack1_data[52]", "nack1_data[53]",
  "nack1_data[54]", "nack1_data[55]", "nack1_data[56]", "nack1_data[57]", "nack1_data[58]", "nack1_data[59]",
  "nack1_data[60]", "nack1_data[61]", "nack1_data[62]", "nack1_data[63]", "nack2_data[44]", "nack2_data[45]",
  "nack2_data[46]", "nack2_data[47]", "nack2_data[48]", "nack2_data[49]", "nack2_data[50]", "nack2_data[51]",
  "nack2_data[52]", "nack2_data[53]", "nack2_data[54]", "nack2_data[55]", "nack2_data[56]", "nack2_data[57]",
  "nack2_data[58]", "nack2_data[59]", "nack2_data[60]", "nack2_data[61]", "nack2_data[62]", "nack2_data[63]",
  "wupd0_data[37]", "wupd0_data[38]", "wupd0_data[39]", "wupd0_data[40]", "wupd0_data[41]", "wupd0_data[42]",
  "wupd0_data[43]", "wupd0_data[44]", "wupd0_data[45]", "wupd0_data[46]", "wupd0_data[47]", "wupd1_data[37]",
  "wupd1_data[38]", "wupd1_data[39]", "wupd1_data[40]", "wupd1_data[41]", "wupd1_data[42]", "wupd1_data[43]",
  "wupd1_data[44]", "wupd1_data[45]", "wupd1_data[46]", "wupd1_data[47]",
]
reason = "the NACK word's bits 63 to 44 and the window update word's bits 47 to 37 are ignored (Acrux-RSB interface specification, Word formats)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "bursts, protection and locks are not decoded, a transfer is active on htrans[1] alone, and registers are word aligned (Acrux-RSB interface specification, AHB-Lite and Responses)"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "every register written from the bus holds eight bits or fewer, and unused bits ignore writes (Acrux-RSB interface specification, Registers)"

[[allow]]
what = "constant_output"
names = [
  "fetch0_data[40]", "fetch0_data[41]", "fetch0_data[42]", "fetch0_data[43]", "fetch0_data[44]", "fetch0_data[45]",
  "fetch0_data[46]", "fetch0_data[47]", "fetch0_data[48]", "fetch0_data[49]", "fetch0_data[50]", "fetch0_data[51]",
  "fetch0_data[52]", "fetch0_data[53]", "fetch0_data[54]", "fetch0_data[55]", "fetch0_data[56]", "fetch0_data[57]",
  "fetch0_data[58]", "fetch0_data[59]", "fetch0_data[60]", "fetch0_data[61]", "fetch0_data[62]", "fetch0_data[63]",
  "fetch1_data[40]", "fetch1_data[41]", "fetch1_data[42]", "fetch1_data[43]", "fetch1_data[44]", "fetch1_data[45]",
  "fetch1_data[46]", "fetch1_data[47]", "fetch1_data[48]", "fetch1_data[49]", "fetch1_data[50]", "fetch1_data[51]",
  "fetch1_data[52]", "fetch1_data[53]", "fetch1_data[54]", "fetch1_data[55]", "fetch1_data[56]", "fetch1_data[57]",
  "fetch1_data[58]", "fetch1_data[59]", "fetch1_data[60]", "fetch1_data[61]", "fetch1_data[62]", "fetch1_data[63]",
  "fetch2_data[40]", "fetch2_data[41]", "fetch2_data[42]", "fetch2_data[43]", "fetch2_data[44]", "fetch2_data[45]",
  "fetch2_data[46]", "fetch2_data[47]", "fetch2_data[48]", "fetch2_data[49]", "fetch2_data[50]", "fetch2_data[51]",
  "fetch2_data[52]", "fetch2_data[53]", "fetch2_data[54]", "fetch2_data[55]", "fetch2_data[56]", "fetch2_data[57]",
  "fetch2_data[58]", "fetch2_data[59]", "fetch2_data[60]", "fetch2_data[61]", "fetch2_data[62]", "fetch2_data[63]",
]
reason = "the fetch word is zero above its class field, 40 bits with 32 queues (Acrux-RSB interface specification, Word formats)"

# power and drop on the power virus; each slice counts with its own run's power, in which each register file
# is its view's 3.16 mW and 1.2 mW more, above the required 1.5 mW, and the bumps feed the M9 straps under their pads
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
from = ["u_reset.bus_reset_held"]
to = ["u_reset.u_bus_reset_sync.first_stage"]
modes = ["func"]
reason = "the core domain takes its own copy of the bus reset, registered on hclk, through a synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the bus reset is released on an hclk edge, as AHB-Lite requires, so the hclk domain takes it as a synchronous reset, timed by its input delay against hclk"

[[inserted]]
hold = { scan_en = 0, "rsb_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, the seventeen chains through the slices and the top's flops are stitched by location after global placement, and the leaf clock gates take scan_en on their test enable; the slices' scan inputs, tied low in the RTL, then carry the chains and are read only while scan_en is high"

# release 1.2: area and power taken back with the guard band kept for later ECOs; release 1.0 placed 42,832 cells,
# and its virus power was 467.6 mW for the whole block
[[goal]]
figure = "placed_cells"
max = 36000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "power_mw"
max = 467.64
