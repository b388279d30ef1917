{
  "top": "ipm",
  "files": [
    "rtl/ipm_pkg.sv",
    "rtl/fe_pkg.sv",
    "rtl/ipm_sync.sv",
    "rtl/ipm_reset_sync.sv",
    "rtl/ipm_clock_mux.sv",
    "rtl/ipm_clock_gate.sv",
    "rtl/ipm_sram_2p512x32.sv",
    "rtl/ipm_sram_2p256x32.sv",
    "rtl/ipm_sram_1p64x64.sv",
    "rtl/timebase.sv",
    "rtl/sample_input.sv",
    "rtl/slot_estimator.sv",
    "rtl/phase_divider.sv",
    "rtl/context_table.sv",
    "rtl/injection_detector.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_reciprocal.sv",
    "rtl/fit_sqrt.sv",
    "rtl/fit_cordic.sv",
    "rtl/fit_engine.sv",
    "rtl/result_fifo.sv",
    "rtl/readout.sv",
    "rtl/axi_registers.sv",
    "rtl/ipm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "bclk",     "period_ns": 8.005,  "target_ns": 8.005},
    {"port": "aclk",     "period_ns": 16.010, "target_ns": 16.010},
    {"port": "adc_clk",  "period_ns": 8.005,  "target_ns": 8.005},
    {"port": "dclk",     "period_ns": 10.0,   "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "bclk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aclk_rst_n", "active": "low", "sync": false},
    {"port": "adc_rst_n",  "active": "low", "sync": false},
    {"port": "dclk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ipm_tb",
    "files": ["tb/ipm_tb_axi.sv", "tb/ipm_tb_readout.sv", "tb/ipm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=train",
      "+test=slot_edges",
      "+test=fill_access +aclk_lag_ps=700",
      "+test=resets",
      "+test=adc_phase",
      "+test=backpressure",
      "+test=markers",
      "+test=config +aclk_lag_ps=300",
      "+test=capture",
      "+test=veto_controls",
      "+test=last_injection"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/ipm_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
