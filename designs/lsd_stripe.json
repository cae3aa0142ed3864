{
  "top": "lsd_stripe",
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
    "rtl/lsd_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsd_tb",
    "files": [
      "rtl/lsd_sync.sv",
      "rtl/lsd_reset_sync.sv",
      "rtl/pix_ingress.sv",
      "rtl/frag_merge.sv",
      "rtl/seg_order.sv",
      "rtl/seg_egress.sv",
      "rtl/vc_status.sv",
      "rtl/lsd_top.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/lsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_stripe0",
    "plusargs": [
      "+test=workload +case=workload +phase_ps=0",
      "+test=case +case=r1_boundary +backpressure=random +seed=11 +phase_ps=137",
      "+test=case +case=r1_hatch +backpressure=burst +seed=12 +phase_ps=421",
      "+test=case +case=r2_alias +gaps=3 +backpressure=slow +seed=13 +phase_ps=250",
      "+test=case +case=r3_slopes +gaps=2 +backpressure=random +seed=14 +phase_ps=612",
      "+test=case +case=r4_r5 +gaps=1 +backpressure=random +seed=15 +phase_ps=333",
      "+test=case +case=r7_frames +gaps=5 +seed=16 +phase_ps=777",
      "+test=case +case=r8_ramp +seed=17 +phase_ps=55",
      "+test=case +case=errors +gaps=1 +backpressure=burst +seed=18 +phase_ps=901",
      "+test=case +case=r9_merges +backpressure=random +seed=19 +phase_ps=271",
      "+test=reset_core +case=reset_base +gaps=1 +backpressure=slow +resets=4 +seed=31 +phase_ps=503 +first_record=1",
      "+test=reset_noc +case=reset_base +backpressure=random +seed=22 +phase_ps=480"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lsd_stripe.tcl",
    "sdc": [
      "constraints/lsd_stripe.func.sdc"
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
