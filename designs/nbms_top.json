{
  "top": "nbms_top",
  "files": [
    "rtl/nbms_pkg.sv",
    "rtl/nbms_clock_gate.sv",
    "rtl/nbms_sync.sv",
    "rtl/nbms_reset_sync.sv",
    "rtl/nbms_sram_256x128.sv",
    "rtl/nbms_sram_256x64.sv",
    "rtl/nbms_merge_sum.sv",
    "rtl/nbms_merge_rank.sv",
    "rtl/nbms_merge_select.sv",
    "rtl/nbms_slice_lane.sv",
    "rtl/nbms_slice.sv",
    "rtl/nbms_gf_mul.sv",
    "rtl/nbms_gf_inv.sv",
    "rtl/nbms_xbar_scale.sv",
    "rtl/nbms_xbar_queue.sv",
    "rtl/nbms_xbar_lane.sv",
    "rtl/nbms_xbar.sv",
    "rtl/nbms_conv_vector.sv",
    "rtl/nbms_conv_margin.sv",
    "rtl/nbms_conv.sv",
    "rtl/nbms_seq.sv",
    "rtl/nbms_regs.sv",
    "rtl/nbms_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.98039,
      "target_ns": 0.98039
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nbms_tb",
    "files": [
      "model/nbms_model_pkg.sv",
      "tb/nbms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=visibility",
      "+test=contention +seed=1",
      "+test=contention +seed=2",
      "+test=random +seed=3",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=command_reset",
      "+test=registers +then=irq_events",
      "+test=errors",
      "+test=command_status",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nbms_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "nbms_slice",
    "nbms_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nbms_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
