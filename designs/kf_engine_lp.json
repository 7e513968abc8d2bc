{
  "top": "kf_engine",
  "files": [
    "rtl/lp/kf_pkg.sv",
    "rtl/lp/kf_delay.sv",
    "rtl/common/kf_clock_gate.sv",
    "rtl/common/kf_recip.sv",
    "rtl/common/kf_reset_sync.sv",
    "rtl/common/kf_sync.sv",
    "rtl/engine/kf_engine.sv",
    "rtl/engine/kf_issue.sv",
    "rtl/lp/kf_lane.sv",
    "rtl/engine/kf_queue.sv",
    "rtl/engine/kf_queue_ram.sv",
    "rtl/engine/kf_result.sv",
    "rtl/lp/kf_state.sv",
    "rtl/engine/kf_state_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8911,
      "target_ns": 0.8911
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kf_engine_tb",
    "files": [
      "tb/kf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes2/engine_workload",
      "tests/cases/lanes2/engine_slots",
      "tests/cases/lanes2/engine_depths",
      "tests/cases/lanes2/engine_params",
      "tests/cases/lanes2/engine_ready",
      "tests/cases/lanes2/engine_reset"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=engine_workload +cases=tests/cases/lanes2",
      "+test=engine_slots +cases=tests/cases/lanes2",
      "+test=engine_depths +cases=tests/cases/lanes2",
      "+test=engine_params +cases=tests/cases/lanes2",
      "+test=engine_ready +cases=tests/cases/lanes2",
      "+test=engine_reset +cases=tests/cases/lanes2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kf_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
