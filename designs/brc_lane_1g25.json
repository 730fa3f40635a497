{
  "top": "brc_lane",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_adc_fifo.sv",
    "rtl/brc_halfband.sv",
    "rtl/brc_sincos.sv",
    "rtl/brc_nco_mixer.sv",
    "rtl/brc_xover_fir.sv",
    "rtl/brc_trim.sv",
    "rtl/brc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "adc_clk", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "brc_tb",
    "files": [
      "rtl/brc_clock_mux.sv",
      "rtl/brc_coef_ram.sv",
      "rtl/brc_skew_ram.sv",
      "rtl/brc_corr_ram.sv",
      "rtl/brc_cfg.sv",
      "rtl/brc_status.sv",
      "rtl/brc_coef_loader.sv",
      "rtl/brc_align.sv",
      "rtl/brc_corr.sv",
      "rtl/brc_trim_loop.sv",
      "rtl/brc_top.sv",
      "tb/brc_model_pkg.sv",
      "tb/brc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=align",
      "+test=spectral",
      "+test=sync_edge",
      "+test=loops",
      "+test=corr",
      "+test=status_clear",
      "+test=pass_load_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/brc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/1g25/brc_lane.flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
