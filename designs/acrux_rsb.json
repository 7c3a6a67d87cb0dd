{
  "top": "acrux_rsb",
  "files": ["rtl/rsb_pkg.sv", "rtl/rsb_sram_128x64.sv", "rtl/rsb_clock_gate.sv", "rtl/rsb_sync.sv", "rtl/rsb_slice.sv", "rtl/acrux_rsb.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "acrux_rsb_tb",
    "files": ["tb/models/fakeregfile_128x64.sv", "tb/rsb_ref_model.sv", "tb/acrux_rsb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=random"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsb_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/acrux_rsb/config.mk", "sdc": ["constraints/acrux_rsb.func.sdc"]},
  "goal": {"figure": "bench_nack_gfps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
