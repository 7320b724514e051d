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
      "+test=workload +cases=tests/cases/grade_1200/",
      "+test=short_blocks +cases=tests/cases/grade_1200/",
      "+test=long_missing +cases=tests/cases/grade_1200/",
      "+test=config +cases=tests/cases/grade_1200/",
      "+test=gain_labels +cases=tests/cases/grade_1200/",
      "+test=core_reset +cases=tests/cases/grade_1200/",
      "+test=ring_reset +cases=tests/cases/grade_1200/",
      "+test=ring_regs +cases=tests/cases/grade_1200/",
      "+test=reset_lengths +cases=tests/cases/grade_1200/",
      "+test=cdc_resets +cases=tests/cases/grade_1200/",
      "+test=scale_reset +cases=tests/cases/grade_1200/",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7 +cases=tests/cases/grade_1200/"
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
