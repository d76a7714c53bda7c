{
  "top": "enc_lane",
  "files": [
    "rtl/enc_clock_gate.sv",
    "rtl/enc_sync.sv",
    "rtl/enc_reset_sync.sv",
    "rtl/enc_tap.sv",
    "rtl/enc_tap_group.sv",
    "rtl/enc_history.sv",
    "rtl/enc_tile.sv",
    "rtl/enc_apb_regs.sv",
    "rtl/enc_core_ctrl.sv",
    "rtl/enc_loop_delay.sv",
    "rtl/enc_filter_sum.sv",
    "rtl/enc_output_stage.sv",
    "rtl/enc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_enc_lane",
    "files": [
      "tb/tb_enc_lane.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=adapt_full +min_initial=60 +max_residual=12",
      "+test=adapt_gap +min_initial=60 +max_residual=12",
      "+test=adapt_sparse +min_initial=60 +max_residual=12",
      "+test=reset_core,reset_core_sum,reset_core_read",
      "+test=reset_apb,reset_apb_sum,reset_apb_access,reset_apb_budget +presetn_ps=7800",
      "+test=reset_both,reset_apb_access +presetn_ps=1",
      "+test=coef_sum,reset_apb_budget +presetn_ps=5000",
      "+test=config,sum_enable,reset_apb_budget +presetn_ps=6400",
      "+test=random_map,random_map_sum"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/enc_model.py",
  "macros": [
    "enc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/enc_lane/config.mk",
    "sdc": [
      "constraints/enc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
