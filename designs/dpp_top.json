{
  "top": "dpp_top",
  "files": [
    "rtl/dpp_pkg.sv",
    "rtl/dpp_sync.sv",
    "rtl/dpp_reset_sync.sv",
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_sram_1p.sv",
    "rtl/dpp_sram_2p.sv",
    "rtl/dpp_zero_cancel.sv",
    "rtl/dpp_pole.sv",
    "rtl/dpp_peak.sv",
    "rtl/dpp_channel.sv",
    "rtl/dpp_cal_regs.sv",
    "rtl/dpp_cluster.sv",
    "rtl/dpp_binner.sv",
    "rtl/dpp_tile.sv",
    "rtl/dpp_feeder.sv",
    "rtl/dpp_bank.sv",
    "rtl/dpp_frame_ctrl.sv",
    "rtl/dpp_readout.sv",
    "rtl/dpp_apb_slave.sv",
    "rtl/dpp_regs.sv",
    "rtl/dpp_cal_table.sv",
    "rtl/dpp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpp_top_tb",
    "files": [
      "tb/dpp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_records",
      "tests/cases/top_registers",
      "tests/cases/top_calibration",
      "tests/cases/top_overrun",
      "tests/cases/top_frame_edges",
      "tests/cases/top_rates",
      "tests/cases/top_workload",
      "tests/cases/top_clusters",
      "tests/cases/top_reset_adc",
      "tests/cases/top_reset_apb",
      "tests/cases/top_reset_both"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=records",
      "+test=registers",
      "+test=calibration",
      "+test=overrun",
      "+test=frame_edges",
      "+test=rates",
      "+test=workload",
      "+test=clusters",
      "+test=reset_adc",
      "+test=reset_apb",
      "+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpp_model",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dpp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpp_top/settings.tcl",
    "sdc": [
      "constraints/dpp_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
