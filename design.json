{
  "top": "monarch_imd",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/q10_table.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/align_shifter.sv",
    "rtl/ref_buffer.sv",
    "rtl/src_buffer.sv",
    "rtl/tile_write.sv",
    "rtl/kernel_table.sv",
    "rtl/h_filter.sv",
    "rtl/v_filter.sv",
    "rtl/resid_lane.sv",
    "rtl/var_accum.sv",
    "rtl/block_stats.sv",
    "rtl/quotient_radix4.sv",
    "rtl/model_unit.sv",
    "rtl/job_queue.sv",
    "rtl/eval_sequencer.sv",
    "rtl/decision_ctrl.sv",
    "rtl/event_counters.sv",
    "rtl/axi_regs.sv",
    "rtl/monarch_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monarch_imd_tb",
    "files": [
      "tb/monarch_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes +seed=1",
      "+test=candidates +seed=2",
      "+test=framing +seed=3",
      "+test=core_reset +seed=4",
      "+test=cfg_reset +seed=5",
      "+test=axi +seed=6",
      "+test=alternate +seed=7",
      "+test=random_light +seed=8",
      "+test=random_heavy +seed=9",
      "+test=window_cut +seed=10",
      "+test=status_queued +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/imd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/monarch_imd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
