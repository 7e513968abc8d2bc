{
  "top": "kf_top",
  "files": [
    "rtl/kf_pkg.sv",
    "rtl/common/kf_clock_gate.sv",
    "rtl/common/kf_recip.sv",
    "rtl/common/kf_reset_sync.sv",
    "rtl/common/kf_sync.sv",
    "rtl/engine/kf_engine.sv",
    "rtl/engine/kf_issue.sv",
    "rtl/engine/kf_lane.sv",
    "rtl/engine/kf_queue.sv",
    "rtl/engine/kf_queue_ram.sv",
    "rtl/engine/kf_result.sv",
    "rtl/engine/kf_state.sv",
    "rtl/engine/kf_state_ram.sv",
    "rtl/top/kf_axi.sv",
    "rtl/top/kf_axi_cdc.sv",
    "rtl/top/kf_bary.sv",
    "rtl/top/kf_collect.sv",
    "rtl/top/kf_dist.sv",
    "rtl/top/kf_layer.sv",
    "rtl/top/kf_regs.sv",
    "rtl/top/kf_result_ram.sv",
    "rtl/top/kf_spine_reg.sv",
    "rtl/top/kf_table_ram.sv",
    "rtl/top/kf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8911,
      "target_ns": 0.8911
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7825,
      "target_ns": 1.7825
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kf_tb",
    "files": [
      "tb/kf_tb_pkg.sv",
      "tb/kf_tb_axi_check.sv",
      "tb/kf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align,overload",
      "+test=directed,drops,large_noise",
      "+test=reset_mid,reset_partial",
      "+test=axi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_state,lost_words",
      "+test=timeout_order,timeout_tags",
      "+test=result_burst,start_streams",
      "+test=status_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kf_model.py",
  "macros": [
    "kf_engine",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kf_top.func.sdc"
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
