{
  "top": "fmc_top",
  "files": [
    "build/scan_ready/src/rtl/fmc_top.v",
    "build/scan_ready/src/rtl/fmc_reset_control.v",
    "build/scan_ready/src/rtl/fmc_tag_input.v",
    "build/scan_ready/src/rtl/fmc_station.v",
    "build/scan_ready/src/rtl/fmc_decision.v",
    "build/scan_ready/src/rtl/fmc_group_stage.v",
    "build/scan_ready/src/rtl/fmc_policy_table.v",
    "build/scan_ready/src/rtl/fmc_control.v",
    "build/scan_ready/src/rtl/fmc_access_engine.v",
    "build/scan_ready/src/rtl/fmc_ahb_slave.v",
    "build/scan_ready/src/rtl/fmc_sram_256x32.v",
    "build/scan_ready/src/rtl/fmc_clock_gate.v",
    "build/scan_ready/src/rtl/fmc_sync.v",
    "build/scan_ready/src/rtl/fmc_part.v",
    "build/scan_ready/src/rtl/fmc_access_port.v",
    "build/scan_ready/src/rtl/fmc_mask_unit.v",
    "build/scan_ready/src/rtl/fmc_channel.v",
    "build/scan_ready/src/rtl/fmc_capture_bank.v",
    "build/scan_ready/src/rtl/fmc_summary.v",
    "build/scan_ready/src/rtl/fmc_sram_256x64.v"
  ],
  "inc": [
    "build/scan_ready/src/rtl"
  ],
  "clocks": [
    {
      "port": "vec_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "vec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fmc_tb",
    "files": [
      "build/scan_ready/src/model/fmc_model.sv",
      "build/scan_ready/src/tb/fmc_tb.sv"
    ],
    "inc": [
      "build/scan_ready/src/rtl",
      "build/scan_ready/src/tb"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "data": [],
    "seconds": 26,
    "plusargs": [
      "+test=workload",
      "+test=decision_rules",
      "+test=channel_modes",
      "+test=capture",
      "+test=bus_rules",
      "+test=vector_reset",
      "+test=fabric_reset",
      "+test=reset_phases",
      "+test=run_changes",
      "+test=compare_valid",
      "+test=reset_phases +seed=2",
      "+test=run_changes +seed=2 +scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/scan_ready/src/model/fmc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fmc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmc_top/config.mk",
    "sdc": [
      "constraints/fmc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "vectors_per_channel_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
