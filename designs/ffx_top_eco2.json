{
  "top": "ffx_top",
  "files": [
    "build/eco2/src/rtl/ffx_pkg.sv",
    "build/eco2/src/rtl/lib/ffx_sync.sv",
    "build/eco2/src/rtl/lib/ffx_reset_sync.sv",
    "build/eco2/src/rtl/lib/ffx_clock_gate.sv",
    "build/eco2/src/rtl/lib/ffx_rf128x64.sv",
    "build/eco2/src/rtl/lib/ffx_ram256x64.sv",
    "build/eco2/src/rtl/lib/ffx_ram64x256.sv",
    "build/eco2/src/rtl/ffx_count.sv",
    "build/eco2/src/rtl/ffx_sweep.sv",
    "build/eco2/src/rtl/ffx_reduce.sv",
    "build/eco2/src/rtl/ffx_sctl.sv",
    "build/eco2/src/rtl/ffx_slice.sv",
    "build/eco2/src/rtl/ffx_ingress.sv",
    "build/eco2/src/rtl/ffx_cmd_queue.sv",
    "build/eco2/src/rtl/ffx_free_fifo.sv",
    "build/eco2/src/rtl/ffx_untracked.sv",
    "build/eco2/src/rtl/ffx_lookup.sv",
    "build/eco2/src/rtl/ffx_slots.sv",
    "build/eco2/src/rtl/ffx_records.sv",
    "build/eco2/src/rtl/ffx_export.sv",
    "build/eco2/src/rtl/ffx_ring.sv",
    "build/eco2/src/rtl/ffx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco2/src/model/ffx_arith_pkg.sv",
      "build/eco2/src/model/ffx_model.sv",
      "build/eco2/src/tb/ffx_top_tb.sv"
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
  "model": "build/eco2/src/model/ffx_model.sv",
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
      "constraints/ffx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
