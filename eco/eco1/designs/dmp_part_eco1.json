{
  "top": "dmp_part",
  "files": [
    "build/eco1/src/rtl/dmp_sync2.v",
    "build/eco1/src/rtl/dmp_clock_gate.v",
    "build/eco1/src/rtl/dmp_toggle_tx.v",
    "build/eco1/src/rtl/dmp_toggle_rx.v",
    "build/eco1/src/rtl/dmp_lane.v",
    "build/eco1/src/rtl/dmp_front_end.v",
    "build/eco1/src/rtl/dmp_bank.v",
    "build/eco1/src/rtl/dmp_buffer.v",
    "build/eco1/src/rtl/dmp_engine.v",
    "build/eco1/src/rtl/dmp_merge.v",
    "build/eco1/src/rtl/dmp_output.v",
    "build/eco1/src/rtl/dmp_ring_node.v",
    "build/eco1/src/rtl/dmp_core_link.v",
    "build/eco1/src/rtl/dmp_part.v"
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
      "build/eco1/src/tb/dmp_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=scale_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/dmp_model.py",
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
