{
  "top": "trk",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_sram_512x32.sv",
    "rtl/trk_stream_in.sv",
    "rtl/trk_chan_regfile.sv",
    "rtl/trk_code_gen.sv",
    "rtl/trk_compressor.sv",
    "rtl/trk_butterfly.sv",
    "rtl/trk_fft.sv",
    "rtl/trk_cordic.sv",
    "rtl/trk_estimator.sv",
    "rtl/trk_stitcher.sv",
    "rtl/trk_control.sv",
    "rtl/trk_regs.sv",
    "rtl/trk_cfg_port.sv",
    "rtl/trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.500,
      "target_ns": 8.500
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb_monitor.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=tlast",
      "+test=regs",
      "+test=busy",
      "+test=reset_engine",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_phase",
      "+test=tlast +seed=3",
      "+test=random",
      "+test=reset_cfg +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
