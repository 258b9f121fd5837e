{
  "top": "wabash_corr",
  "files": [
    "rtl/wabash_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/fe_capture.sv",
    "rtl/spi_slave.sv",
    "rtl/host_interface.sv",
    "rtl/time_base.sv",
    "rtl/sample_buffer.sv",
    "rtl/context_port.sv",
    "rtl/corr_lane.sv",
    "rtl/block_sequencer.sv",
    "rtl/projection_unit.sv",
    "rtl/accumulation_unit.sv",
    "rtl/corr_core.sv",
    "rtl/wabash_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "fe_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_wabash_corr",
    "files": [
      "tb/tb_wabash_corr.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=context",
      "+test=accum",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_sweep",
      "+test=host +commit_during_reload +back_to_back_commits",
      "+test=time +script=commit_boundary",
      "+test=test_mode",
      "+test=overrun +period_ns=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wabash_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
