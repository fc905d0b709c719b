{
  "top": "rfp",
  "files": [
    "rtl/rfp_pkg.sv",
    "rtl/rfp_sync.sv",
    "rtl/rfp_clock_gate.sv",
    "rtl/rfp_sram_128x64.sv",
    "rtl/rfp_sram_64x64.sv",
    "rtl/rfp_dispatch.sv",
    "rtl/rfp_stride_pred.sv",
    "rtl/rfp_context_pred.sv",
    "rtl/rfp_alloc.sv",
    "rtl/rfp_entries.sv",
    "rtl/rfp_probe.sv",
    "rtl/rfp_buffer.sv",
    "rtl/rfp_match.sv",
    "rtl/rfp_regport.sv",
    "rtl/rfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfp_tb",
    "files": [
      "tb/rfp_ref_model.sv",
      "tb/rfp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collisions",
      "+test=one_lane",
      "+test=resets",
      "+test=reset_transfer",
      "+test=registers",
      "+test=sizes",
      "+test=strides",
      "+test=context",
      "+test=entries"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
