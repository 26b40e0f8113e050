{
  "top": "ffx_top",
  "files": [
    "rtl/ffx_pkg.sv",
    "rtl/lib/ffx_sync.sv",
    "rtl/lib/ffx_reset_sync.sv",
    "rtl/lib/ffx_clock_gate.sv",
    "rtl/lib/ffx_rf128x64.sv",
    "rtl/lib/ffx_ram256x64.sv",
    "rtl/lib/ffx_ram64x256.sv",
    "rtl/ffx_count.sv",
    "rtl/ffx_sweep.sv",
    "rtl/ffx_reduce.sv",
    "rtl/ffx_sctl.sv",
    "rtl/ffx_slice.sv",
    "rtl/ffx_ingress.sv",
    "rtl/ffx_cmd_queue.sv",
    "rtl/ffx_free_fifo.sv",
    "rtl/ffx_untracked.sv",
    "rtl/ffx_lookup.sv",
    "rtl/ffx_slots.sv",
    "rtl/ffx_records.sv",
    "rtl/ffx_export.sv",
    "rtl/ffx_ring.sv",
    "rtl/ffx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ffx_top_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_64x256.sv",
      "model/ffx_arith_pkg.sv",
      "model/ffx_model.sv",
      "tb/ffx_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=idle",
      "+test=collide",
      "+test=scanner",
      "+test=slots",
      "+test=slots +busy_spacing=1",
      "+test=ring",
      "+test=abort",
      "+test=resets",
      "+test=crossing",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ffx_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "ffx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ffx_top_1g1_func.sdc"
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
