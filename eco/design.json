{
  "top": "ipm",
  "files": [
    "build/eco1/src/rtl/ipm_pkg.sv",
    "build/eco1/src/rtl/fe_pkg.sv",
    "build/eco1/src/rtl/ipm_sync.sv",
    "build/eco1/src/rtl/ipm_reset_sync.sv",
    "build/eco1/src/rtl/ipm_clock_mux.sv",
    "build/eco1/src/rtl/ipm_clock_gate.sv",
    "build/eco1/src/rtl/ipm_sram_2p512x32.sv",
    "build/eco1/src/rtl/ipm_sram_2p256x32.sv",
    "build/eco1/src/rtl/ipm_sram_1p64x64.sv",
    "build/eco1/src/rtl/timebase.sv",
    "build/eco1/src/rtl/sample_input.sv",
    "build/eco1/src/rtl/slot_estimator.sv",
    "build/eco1/src/rtl/phase_divider.sv",
    "build/eco1/src/rtl/context_table.sv",
    "build/eco1/src/rtl/injection_detector.sv",
    "build/eco1/src/rtl/fit_multiplier.sv",
    "build/eco1/src/rtl/fit_reciprocal.sv",
    "build/eco1/src/rtl/fit_sqrt.sv",
    "build/eco1/src/rtl/fit_cordic.sv",
    "build/eco1/src/rtl/fit_engine.sv",
    "build/eco1/src/rtl/result_fifo.sv",
    "build/eco1/src/rtl/readout.sv",
    "build/eco1/src/rtl/axi_registers.sv",
    "build/eco1/src/rtl/ipm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bclk",
      "period_ns": 8.005,
      "target_ns": 8.005
    },
    {
      "port": "aclk",
      "period_ns": 16.01,
      "target_ns": 16.01
    },
    {
      "port": "adc_clk",
      "period_ns": 8.005,
      "target_ns": 8.005
    },
    {
      "port": "dclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "bclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipm_tb",
    "files": [
      "build/eco1/src/tb/ipm_tb_axi.sv",
      "build/eco1/src/tb/ipm_tb_readout.sv",
      "build/eco1/src/tb/ipm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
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
      "+test=veto_controls +cases=eco/cases",
      "+test=last_injection +cases=eco/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/ipm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ipm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
