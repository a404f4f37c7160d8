{
  "top": "dpp_tile",
  "files": [
    "rtl/dpp_pkg.sv",
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_zero_cancel.sv",
    "rtl/dpp_pole.sv",
    "rtl/dpp_peak.sv",
    "rtl/dpp_channel.sv",
    "rtl/dpp_cal_regs.sv",
    "rtl/dpp_cluster.sv",
    "rtl/dpp_binner.sv",
    "rtl/dpp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpp_tile_tb",
    "files": [
      "tb/dpp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_random",
      "tests/cases/tile_calibration",
      "tests/cases/tile_halves",
      "tests/cases/tile_saturation",
      "tests/cases/tile_ties",
      "tests/cases/tile_bins",
      "tests/cases/tile_deadtime",
      "tests/cases/tile_reset",
      "tests/cases/tile_reset_words"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=random",
      "+test=calibration",
      "+test=halves",
      "+test=saturation",
      "+test=ties",
      "+test=bins",
      "+test=deadtime",
      "+test=reset",
      "+test=reset_words"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpp_model",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpp_tile/settings.tcl",
    "sdc": [
      "constraints/dpp_tile_150.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
