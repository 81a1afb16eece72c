{
  "top": "fbc",
  "files": [
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_sp256x32.sv",
    "rtl/fbc_sram_2p512x32.sv",
    "rtl/fbc_rx_path.sv",
    "rtl/fbc_ref_in.sv",
    "rtl/fbc_config.sv",
    "rtl/fbc_status.sv",
    "rtl/fbc_monitor.sv",
    "rtl/fbc_est_buf.sv",
    "rtl/fbc_sched.sv",
    "rtl/fbc_window.sv",
    "rtl/fbc_tap_read.sv",
    "rtl/fbc_lane.sv",
    "rtl/fbc_fft_butterfly.sv",
    "rtl/fbc_refresh.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refresh",
      "+test=stalls",
      "+test=rounding",
      "+test=startup",
      "+test=silent",
      "+test=config",
      "+test=reset",
      "+test=missed",
      "+test=peak_tie",
      "+test=monitor",
      "+test=presence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fbc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
