{
  "top": "brc_top",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_clock_mux.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_adc_fifo.sv",
    "rtl/brc_halfband.sv",
    "rtl/brc_sincos.sv",
    "rtl/brc_nco_mixer.sv",
    "rtl/brc_xover_fir.sv",
    "rtl/brc_trim.sv",
    "rtl/brc_lane.sv",
    "rtl/brc_coef_ram.sv",
    "rtl/brc_skew_ram.sv",
    "rtl/brc_corr_ram.sv",
    "rtl/brc_cfg.sv",
    "rtl/brc_status.sv",
    "rtl/brc_coef_loader.sv",
    "rtl/brc_align.sv",
    "rtl/brc_corr.sv",
    "rtl/brc_trim_loop.sv",
    "rtl/brc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "adc_clk0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk1", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk2", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk3", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk4", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk5", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk6", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "adc_clk7", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "adc_rst_n0", "active": "low", "sync": true},
    {"port": "adc_rst_n1", "active": "low", "sync": true},
    {"port": "adc_rst_n2", "active": "low", "sync": true},
    {"port": "adc_rst_n3", "active": "low", "sync": true},
    {"port": "adc_rst_n4", "active": "low", "sync": true},
    {"port": "adc_rst_n5", "active": "low", "sync": true},
    {"port": "adc_rst_n6", "active": "low", "sync": true},
    {"port": "adc_rst_n7", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "brc_tb",
    "files": ["tb/brc_model_pkg.sv", "tb/brc_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=core_reset",
      "+test=scan_gates",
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
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "fakeram7_256x32", "brc_lane"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/1g25/brc_top.flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
