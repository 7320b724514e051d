{
  "top": "dmp_part",
  "files": [
    "rtl/dmp_sync2.v",
    "rtl/dmp_clock_gate.v",
    "rtl/dmp_toggle_tx.v",
    "rtl/dmp_toggle_rx.v",
    "rtl/dmp_lane.v",
    "rtl/dmp_front_end.v",
    "rtl/dmp_bank.v",
    "rtl/dmp_buffer.v",
    "rtl/dmp_engine.v",
    "rtl/dmp_merge.v",
    "rtl/dmp_output.v",
    "rtl/dmp_ring_node.v",
    "rtl/dmp_core_link.v",
    "rtl/dmp_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmp_part_tb",
    "files": [
      "tb/dmp_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_blocks",
      "+test=long_missing",
      "+test=config",
      "+test=gain_labels",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_regs",
      "+test=reset_lengths",
      "+test=cdc_resets",
      "+test=scale_reset",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmp_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/dmp_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
