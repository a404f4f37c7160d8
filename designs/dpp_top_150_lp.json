{
  "top": "dpp_top",
  "files": [
    "build/eco3/src/rtl/dpp_pkg.sv",
    "build/eco3/src/rtl/dpp_sync.sv",
    "build/eco3/src/rtl/dpp_reset_sync.sv",
    "build/eco3/src/rtl/dpp_clock_gate.sv",
    "build/eco3/src/rtl/dpp_sram_1p.sv",
    "build/eco3/src/rtl/dpp_sram_2p.sv",
    "build/eco3/src/rtl/dpp_zero_cancel.sv",
    "build/eco3/src/rtl/dpp_pole.sv",
    "build/eco3/src/rtl/dpp_peak.sv",
    "build/eco3/src/rtl/dpp_channel.sv",
    "build/eco3/src/rtl/dpp_cal_regs.sv",
    "build/eco3/src/rtl/dpp_cluster.sv",
    "build/eco3/src/rtl/dpp_binner.sv",
    "build/eco3/src/rtl/dpp_tile.sv",
    "build/eco3/src/rtl/dpp_feeder.sv",
    "build/eco3/src/rtl/dpp_bank.sv",
    "build/eco3/src/rtl/dpp_frame_ctrl.sv",
    "build/eco3/src/rtl/dpp_readout.sv",
    "build/eco3/src/rtl/dpp_apb_slave.sv",
    "build/eco3/src/rtl/dpp_regs.sv",
    "build/eco3/src/rtl/dpp_cal_table.sv",
    "build/eco3/src/rtl/dpp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/eco3/src/tb/dpp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases/top_records",
      "build/eco3/src/tests/cases/top_registers",
      "build/eco3/src/tests/cases/top_calibration",
      "build/eco3/src/tests/cases/top_overrun",
      "build/eco3/src/tests/cases/top_frame_edges",
      "build/eco3/src/tests/cases/top_rates",
      "build/eco3/src/tests/cases/top_workload",
      "build/eco3/src/tests/cases/top_clusters",
      "build/eco3/src/tests/cases/top_reset_adc",
      "build/eco3/src/tests/cases/top_reset_apb",
      "build/eco3/src/tests/cases/top_reset_both",
      "build/eco3/src/tests/cases/top_numbering"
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
      "+test=numbering"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/dpp_model",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dpp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpp_top/settings.tcl",
    "sdc": [
      "constraints/dpp_top_150_lp.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
