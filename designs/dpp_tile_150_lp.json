{
  "top": "dpp_tile",
  "files": [
    "build/eco3/src/rtl/dpp_pkg.sv",
    "build/eco3/src/rtl/dpp_clock_gate.sv",
    "build/eco3/src/rtl/dpp_zero_cancel.sv",
    "build/eco3/src/rtl/dpp_pole.sv",
    "build/eco3/src/rtl/dpp_peak.sv",
    "build/eco3/src/rtl/dpp_channel.sv",
    "build/eco3/src/rtl/dpp_cal_regs.sv",
    "build/eco3/src/rtl/dpp_cluster.sv",
    "build/eco3/src/rtl/dpp_binner.sv",
    "build/eco3/src/rtl/dpp_tile.sv"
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
  "model": "build/eco3/src/model/dpp_model",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpp_tile/settings.tcl",
    "sdc": [
      "constraints/dpp_tile_150_lp.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
