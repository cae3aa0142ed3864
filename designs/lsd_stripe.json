{
  "top": "lsd_stripe",
  "files": [
    "rtl/lsd_pkg.sv",
    "rtl/lsd_sram_256x64.sv",
    "rtl/lsd_sram_64x256.sv",
    "rtl/lsd_clock_gate.sv",
    "rtl/lsd_sync.sv",
    "rtl/lsd_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lsd_tb",
    "files": ["rtl/lsd_top.sv", "tb/models/fakeram7_64x256.sv", "tb/lsd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_stripe0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/lsd_stripe.tcl", "sdc": ["constraints/lsd_stripe.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
