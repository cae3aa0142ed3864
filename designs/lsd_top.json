{
  "top": "lsd_top",
  "files": [
    "rtl/lsd_pkg.sv",
    "rtl/track_pkg.sv",
    "rtl/lsd_sram_256x64.sv",
    "rtl/lsd_sram_64x256.sv",
    "rtl/lsd_clock_gate.sv",
    "rtl/stripe_rx.sv",
    "rtl/smooth3.sv",
    "rtl/sobel.sv",
    "rtl/grad_orient.sv",
    "rtl/nms.sv",
    "rtl/hysteresis.sv",
    "rtl/stripe_front.sv",
    "rtl/seg_alias.sv",
    "rtl/seg_free_list.sv",
    "rtl/track_pair.sv",
    "rtl/tracker.sv",
    "rtl/seg_bank_update.sv",
    "rtl/seg_table.sv",
    "rtl/seg_close.sv",
    "rtl/stripe_track.sv",
    "rtl/closure.sv",
    "rtl/frag_tx.sv",
    "rtl/lsd_stripe.sv",
    "rtl/lsd_sync.sv",
    "rtl/lsd_reset_sync.sv",
    "rtl/pix_ingress.sv",
    "rtl/frag_merge.sv",
    "rtl/seg_order.sv",
    "rtl/seg_egress.sv",
    "rtl/vc_status.sv",
    "rtl/lsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsd_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/lsd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "lsd_stripe",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lsd_top.tcl",
    "sdc": [
      "constraints/lsd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
