{
  "top": "karpathos_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/core_*.sv",
    "rtl/fec_core.sv",
    "rtl/part_*.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_event_counter.sv",
    "rtl/ring_part_regs.sv",
    "rtl/ring_node.sv",
    "rtl/fec_partition.sv",
    "rtl/ring_hub_regs.sv",
    "rtl/ring_hub.sv",
    "rtl/top_*.sv",
    "rtl/karpathos_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8696,
      "target_ns": 0.8696
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karpathos_fec_tb",
    "files": [
      "tb/models/*.v",
      "tb/karpathos_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=fill",
      "+test=resets +seed=1",
      "+test=first_cycle",
      "+test=ring_regs",
      "+test=ring_core_reset",
      "+test=framing +seed=1",
      "+test=overrun +seed=1",
      "+test=slow_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/product.py",
  "macros": [
    "fakeram_256x64",
    "fec_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/karpathos_fec.sdc",
      "constraints/karpathos_fec_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
