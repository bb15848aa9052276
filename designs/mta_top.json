{
  "top": "mta_top",
  "files": [
    "rtl/mta_pkg.sv",
    "rtl/mta_cell.sv",
    "rtl/mta_clock_gate.sv",
    "rtl/mta_collector.sv",
    "rtl/mta_core_regs.sv",
    "rtl/mta_decode.sv",
    "rtl/mta_feeder.sv",
    "rtl/mta_queue.sv",
    "rtl/mta_reset_sync.sv",
    "rtl/mta_ring_endpoint.sv",
    "rtl/mta_sram_64x256.sv",
    "rtl/mta_sync.sv",
    "rtl/mta_tile.sv",
    "rtl/mta_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
    "top": "mta_top_tb",
    "files": [
      "tb/mta_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=review",
      "+test=ring",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mta_model.py",
  "macros": [
    "fakeram7_64x256",
    "mta_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "sdc/mta_top.sdc"
    ]
  },
  "goal": {
    "figure": "outer_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
