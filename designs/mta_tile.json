{
  "top": "mta_tile",
  "files": [
    "rtl/mta_pkg.sv",
    "rtl/mta_clock_gate.sv",
    "rtl/mta_cell.sv",
    "rtl/mta_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "sync_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mta_top_tb",
    "files": [
      "rtl/mta_collector.sv",
      "rtl/mta_core_regs.sv",
      "rtl/mta_decode.sv",
      "rtl/mta_feeder.sv",
      "rtl/mta_queue.sv",
      "rtl/mta_reset_sync.sv",
      "rtl/mta_ring_endpoint.sv",
      "rtl/mta_sram_64x256.sv",
      "rtl/mta_sync.sv",
      "rtl/mta_top.sv",
      "rtl/sim/fakeram7_64x256.sv",
      "tb/mta_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_r0_c0",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=review",
      "+test=mix +seed=1",
      "+test=core_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mta_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "sdc/mta_tile.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
