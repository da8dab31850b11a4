{
  "top": "fmc_part",
  "files": [
    "rtl/fmc_part.v",
    "rtl/fmc_access_port.v",
    "rtl/fmc_mask_unit.v",
    "rtl/fmc_channel.v",
    "rtl/fmc_capture_bank.v",
    "rtl/fmc_summary.v",
    "rtl/fmc_sram_256x64.v",
    "rtl/fmc_clock_gate.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/fmc_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fmc_part/config.mk", "sdc": ["constraints/fmc_part_func.sdc"]},
  "goal": {"figure": "vectors_per_channel_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
