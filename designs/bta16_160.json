{
  "top": "bta",
  "files": [
    "rtl/bta_pkg.sv",
    "rtl/bta_sync.sv",
    "rtl/bta_reset_sync.sv",
    "rtl/bta_clock_gate.sv",
    "rtl/bta_sram.sv",
    "rtl/bta_bank.sv",
    "rtl/bta_ingress.sv",
    "rtl/bta_scheduler.sv",
    "rtl/bta_crossbar.sv",
    "rtl/bta_egress.sv",
    "rtl/bta_apb.sv",
    "rtl/bta_config_sync.sv",
    "rtl/bta_bist.sv",
    "rtl/bta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "model/bta_model_pkg.sv",
      "tb/bta_tb_if.sv",
      "tb/bta_bench_pkg.sv",
      "tb/bta_tb.sv"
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
    "timescale": "1ns/1ps",
    "defines": {
      "BTA_BEAMS": "16"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/bta_model_pkg.sv",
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
  },
  "defines": {
    "BTA_BEAMS": "16"
  }
}
