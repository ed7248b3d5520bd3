{
  "top": "fec_partition",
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
    "rtl/fec_partition.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "karpathos_fec_tb",
    "files": [
      "rtl/ring_hub_regs.sv",
      "rtl/ring_hub.sv",
      "rtl/top_*.sv",
      "rtl/karpathos_fec.sv",
      "tb/models/*.v",
      "tb/karpathos_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fec_partition.sdc",
      "constraints/fec_partition_scan.sdc"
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
