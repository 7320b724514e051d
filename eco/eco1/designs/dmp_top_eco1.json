{
  "top": "dmp_top",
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
    "build/eco1/src/rtl/dmp_part.v",
    "build/eco1/src/rtl/dmp_reset_sync.v",
    "build/eco1/src/rtl/dmp_spine_group.v",
    "build/eco1/src/rtl/dmp_aligner.v",
    "build/eco1/src/rtl/dmp_top_node.v",
    "build/eco1/src/rtl/dmp_top.v"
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
    "top": "dmp_top_tb",
    "files": [
      "build/eco1/src/tb/dmp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align_skew0",
      "+test=align_skew7",
      "+test=align_skew_over",
      "+test=align_mismatch",
      "+test=align_missing",
      "+test=reset_in_window",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=ring_registers +then=scale_reset",
      "+test=gains"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/dmp_model.py",
  "macros": [
    "fakeregfile_64x64",
    "dmp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dmp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
