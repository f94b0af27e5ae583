{
  "top": "cfr_top",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_sp256x16.sv",
    "rtl/cfr_sram_dp512x16.sv",
    "rtl/cfr_sram_dp256x32.sv",
    "rtl/cfr_skew.sv",
    "rtl/cfr_hbi.sv",
    "rtl/cfr_mag.sv",
    "rtl/cfr_delay.sv",
    "rtl/cfr_peak.sv",
    "rtl/cfr_slot.sv",
    "rtl/cfr_combine.sv",
    "rtl/cfr_gain.sv",
    "rtl/cfr_monitor.sv",
    "rtl/cfr_split.sv",
    "rtl/cfr_regs.sv",
    "rtl/cfr_mbist.sv",
    "rtl/cfr_tap.sv",
    "rtl/cfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "clk_cfg", "period_ns": 16.276, "target_ns": 16.276},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfr_tb",
    "files": ["tb/cfr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=directed",
      "+test=split +then=split_hold",
      "+test=changes",
      "+test=stream +then=skew_start",
      "+test=regs +then=block_status",
      "+test=reset_core +then=bist_reset",
      "+test=reset_cfg +then=table_reset",
      "+test=reset_tap +then=bist_release",
      "+test=tap +then=bist_block",
      "+test=bist +then=bist_interlock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cfr_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
