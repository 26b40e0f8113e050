{
  "top": "ffx_slice",
  "files": [
    "rtl/ffx_pkg.sv",
    "rtl/lib/ffx_reset_sync.sv",
    "rtl/lib/ffx_clock_gate.sv",
    "rtl/lib/ffx_rf128x64.sv",
    "rtl/ffx_count.sv",
    "rtl/ffx_sweep.sv",
    "rtl/ffx_reduce.sv",
    "rtl/ffx_sctl.sv",
    "rtl/ffx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ffx_slice_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "model/ffx_arith_pkg.sv",
      "model/ffx_slice_model.sv",
      "tb/ffx_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_reuse",
      "+test=ignore_idle",
      "+test=offsets",
      "+test=saturate",
      "+test=stale",
      "+test=bins",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ffx_slice_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ffx_slice_1g1_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FFX_GRADE_1G1"
  ]
}
