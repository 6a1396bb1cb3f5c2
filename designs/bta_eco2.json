{
  "top": "bta",
  "files": [
    "build/eco2/rtl/bta_pkg.sv",
    "build/eco2/rtl/bta_sync.sv",
    "build/eco2/rtl/bta_reset_sync.sv",
    "build/eco2/rtl/bta_clock_gate.sv",
    "build/eco2/rtl/bta_sram.sv",
    "build/eco2/rtl/bta_bank.sv",
    "build/eco2/rtl/bta_ingress.sv",
    "build/eco2/rtl/bta_scheduler.sv",
    "build/eco2/rtl/bta_crossbar.sv",
    "build/eco2/rtl/bta_egress.sv",
    "build/eco2/rtl/bta_apb.sv",
    "build/eco2/rtl/bta_config_sync.sv",
    "build/eco2/rtl/bta_bist.sv",
    "build/eco2/rtl/bta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "bta_tb",
    "files": [
      "build/eco2/model/bta_model_pkg.sv",
      "build/eco2/tb/bta_tb_if.sv",
      "build/eco2/tb/bta_bench_pkg.sv",
      "build/eco2/tb/bta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=enables",
      "+test=plans",
      "+test=resets",
      "+test=apb",
      "+test=bist",
      "+test=strobes +then=strobe_wide,strobe_pair,strobe_reset,strobe_bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=clear",
      "+test=clear_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/model/bta_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bta_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
