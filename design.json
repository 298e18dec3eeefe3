{
  "top": "deming_lpm",
  "files": [
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_512x64.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_key_queue.sv",
    "rtl/lpm_issue.sv",
    "rtl/lpm_apb_if.sv",
    "rtl/lpm_cmd_core.sv",
    "rtl/lpm_readback_mux.sv",
    "rtl/lpm_label_stage.sv",
    "rtl/lpm_level0_stage.sv",
    "rtl/lpm_walk_stage.sv",
    "rtl/lpm_side_pipe.sv",
    "rtl/lpm_nexthop_stage.sv",
    "rtl/lpm_result_stage.sv",
    "rtl/deming_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deming_lpm_tb",
    "files": [
      "tb/deming_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=update",
      "+test=parity",
      "+test=credits",
      "+test=queue",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=regs",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deming_lpm/config.mk",
    "sdc": [
      "flow/sdc/deming_lpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}