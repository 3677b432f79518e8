{
  "top": "meghna_sfd",
  "files": [
    "rtl/sfd_clock_gate.sv",
    "rtl/sfd_reset_sync.sv",
    "rtl/sfd_sram.sv",
    "rtl/sfd_ingress.sv",
    "rtl/sfd_history_bank.sv",
    "rtl/sfd_bank_mux.sv",
    "rtl/sfd_search_ctrl.sv",
    "rtl/sfd_ref_gen.sv",
    "rtl/sfd_corr_lane.sv",
    "rtl/sfd_rotator.sv",
    "rtl/sfd_coh_acc.sv",
    "rtl/sfd_power_det.sv",
    "rtl/sfd_noise_est.sv",
    "rtl/sfd_tracker.sv",
    "rtl/sfd_fi_despread.sv",
    "rtl/sfd_fht32.sv",
    "rtl/sfd_report.sv",
    "rtl/sfd_axil_regs.sv",
    "rtl/meghna_sfd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.35, "target_ns": 7.35},
    {"port": "axi_clk", "period_ns": 14.7, "target_ns": 14.7}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "meghna_sfd_tb",
    "files": ["tb/meghna_sfd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_carrier",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=config",
      "+test=tracking",
      "+test=fi_values",
      "+test=fi_meets_block",
      "+test=registers",
      "+test=loss_saturation",
      "+test=decisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfd_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/meghna_sfd_func.sdc"]
  },
  "goal": {"figure": "cycles_per_offset", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
