{
  "top": "bsp_top",
  "files": [
    "rtl/lane/bsp_lane_pkg.sv",
    "rtl/top/bsp_pkg.sv",
    "rtl/common/bsp_clock_gate.sv",
    "rtl/common/bsp_clock_mux2.sv",
    "rtl/common/bsp_clock_mux3.sv",
    "rtl/common/bsp_clock_mux_branch.sv",
    "rtl/common/bsp_clock_mux_test_branch.sv",
    "rtl/common/bsp_regfile_128x64.sv",
    "rtl/common/bsp_reset_sync.sv",
    "rtl/common/bsp_sram_256x64.sv",
    "rtl/common/bsp_sync.sv",
    "rtl/common/bsp_sync_clear.sv",
    "rtl/common/bsp_sync_reset.sv",
    "rtl/common/bsp_test_clock_mux.sv",
    "rtl/lane/bsp_lane.sv",
    "rtl/lane/bsp_lane_cmult.sv",
    "rtl/lane/bsp_lane_fifo.sv",
    "rtl/lane/bsp_lane_fir.sv",
    "rtl/lane/bsp_lane_input.sv",
    "rtl/lane/bsp_lane_output.sv",
    "rtl/lane/bsp_lane_taps.sv",
    "rtl/lane/bsp_lane_trim.sv",
    "rtl/top/bsp_capture_obs.sv",
    "rtl/top/bsp_capture_ref.sv",
    "rtl/top/bsp_cmul.sv",
    "rtl/top/bsp_dft8.sv",
    "rtl/top/bsp_event_counters.sv",
    "rtl/top/bsp_input.sv",
    "rtl/top/bsp_lag_search.sv",
    "rtl/top/bsp_lane_port.sv",
    "rtl/top/bsp_mode_ctrl.sv",
    "rtl/top/bsp_nlms.sv",
    "rtl/top/bsp_polyphase.sv",
    "rtl/top/bsp_reg_port.sv",
    "rtl/top/bsp_regs.sv",
    "rtl/top/bsp_tap_library.sv",
    "rtl/top/bsp_tap_normalize.sv",
    "rtl/top/bsp_top.sv",
    "rtl/top/bsp_trainer.sv",
    "rtl/top/bsp_window_power.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_b",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane_clk[7]",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "obs_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsp_tb",
    "files": [
      "tb/bsp_tb_pkg.sv",
      "tb/bsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=3",
      "+test=workload +seed=4",
      "+test=narrow",
      "+test=cases",
      "+test=rst_core",
      "+test=rst_obs",
      "+test=rst_lane",
      "+test=mode_switch",
      "+test=start_switch",
      "+test=train_lag",
      "+test=lag_narrow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bsp_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_lane_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel Digital Architectures for High-Speed Adaptive DSSS Receivers"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "bsp_lane"
  ],
  "flow": {
    "config": "flow/bsp_top/config.mk",
    "sdc": [
      "constraints/bsp_top.sdc"
    ]
  }
}
