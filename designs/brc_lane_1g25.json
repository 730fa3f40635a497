{
  "top": "brc_lane",
  "files": [
    "build/source_1g25/rtl/brc_pkg.sv",
    "build/source_1g25/rtl/brc_clock_gate.sv",
    "build/source_1g25/rtl/brc_sync.sv",
    "build/source_1g25/rtl/brc_reset_sync.sv",
    "build/source_1g25/rtl/brc_adc_fifo.sv",
    "build/source_1g25/rtl/brc_halfband.sv",
    "build/source_1g25/rtl/brc_sincos.sv",
    "build/source_1g25/rtl/brc_nco_mixer.sv",
    "build/source_1g25/rtl/brc_xover_fir.sv",
    "build/source_1g25/rtl/brc_trim.sv",
    "build/source_1g25/rtl/brc_lane.sv"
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
      "build/source_1g25/rtl/brc_clock_mux.sv",
      "build/source_1g25/rtl/brc_coef_ram.sv",
      "build/source_1g25/rtl/brc_skew_ram.sv",
      "build/source_1g25/rtl/brc_corr_ram.sv",
      "build/source_1g25/rtl/brc_cfg.sv",
      "build/source_1g25/rtl/brc_status.sv",
      "build/source_1g25/rtl/brc_coef_loader.sv",
      "build/source_1g25/rtl/brc_align.sv",
      "build/source_1g25/rtl/brc_corr.sv",
      "build/source_1g25/rtl/brc_trim_loop.sv",
      "build/source_1g25/rtl/brc_top.sv",
      "build/source_1g25/tb/brc_model_pkg.sv",
      "build/source_1g25/tb/brc_tb.sv"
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
      "+test=status_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/source_1g25/tb/brc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/1g25/brc_lane.flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
