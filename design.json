{
  "top": "hillstar_mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/hillstar_mxu.sv",
    "rtl/mxu_arbiter.sv",
    "rtl/mxu_bank.sv",
    "rtl/mxu_cache.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_copy.sv",
    "rtl/mxu_core_regs.sv",
    "rtl/mxu_dispatch.sv",
    "rtl/mxu_divider.sv",
    "rtl/mxu_dma.sv",
    "rtl/mxu_dma_load.sv",
    "rtl/mxu_dma_store.sv",
    "rtl/mxu_fma_lane.sv",
    "rtl/mxu_lane_ctrl.sv",
    "rtl/mxu_queue.sv",
    "rtl/mxu_read_adapter.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_ring_node.sv",
    "rtl/mxu_sync_bit.sv",
    "rtl/mxu_write_scatter.sv",
    "rtl/mxu_xlate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "hillstar_mxu_tb",
    "files": [
      "tb/mxu_axi_memory.sv",
      "tb/mxu_ring_driver.sv",
      "tb/hillstar_mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=orders",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=dma_order",
      "+test=overlap",
      "+test=axi_error",
      "+test=irq_ring",
      "+test=stream_1 +seed=11",
      "+test=stream_2 +seed=12",
      "+test=stream_3 +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
