{
  "top": "dmp_top",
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
    "rtl/dmp_part.v",
    "rtl/dmp_reset_sync.v",
    "rtl/dmp_spine_group.v",
    "rtl/dmp_aligner.v",
    "rtl/dmp_top_node.v",
    "rtl/dmp_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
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
      "tb/dmp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=power_up +then=gains +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmp_model.py",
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
