{
  "top": "nlsolver",
  "files": [
    "build/revb4l/src/rtl/nlsolver_pkg.sv",
    "build/revb4l/src/rtl/cfg_back.sv",
    "build/revb4l/src/rtl/cfg_front.sv",
    "build/revb4l/src/rtl/gated_data.sv",
    "build/revb4l/src/rtl/gated_reg.sv",
    "build/revb4l/src/rtl/icg.sv",
    "build/revb4l/src/rtl/lane.sv",
    "build/revb4l/src/rtl/lane_ctrl.sv",
    "build/revb4l/src/rtl/lane_limit.sv",
    "build/revb4l/src/rtl/lane_mac.sv",
    "build/revb4l/src/rtl/lane_recip.sv",
    "build/revb4l/src/rtl/lane_search.sv",
    "build/revb4l/src/rtl/lane_table.sv",
    "build/revb4l/src/rtl/link_rx.sv",
    "build/revb4l/src/rtl/link_tx.sv",
    "build/revb4l/src/rtl/nlsolver.sv",
    "build/revb4l/src/rtl/passthru.sv",
    "build/revb4l/src/rtl/reset_sync.sv",
    "build/revb4l/src/rtl/seq.sv",
    "build/revb4l/src/rtl/sram_256x32.sv",
    "build/revb4l/src/rtl/sram_256x48.sv",
    "build/revb4l/src/rtl/sync_2ff.sv",
    "build/revb4l/src/rtl/thev_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlsolver_tb",
    "files": [
      "build/revb4l/src/tb/nlsolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb4l/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/revb4l/src/tests/cases",
      "+test=powerup +cases=build/revb4l/src/tests/cases",
      "+test=masks +cases=build/revb4l/src/tests/cases",
      "+test=limits +cases=build/revb4l/src/tests/cases",
      "+test=swap +cases=build/revb4l/src/tests/cases",
      "+test=tablewrite +cases=build/revb4l/src/tests/cases",
      "+test=stalls +seed=7 +cases=build/revb4l/src/tests/cases",
      "+test=core_reset +cases=build/revb4l/src/tests/cases",
      "+test=cfg_reset +cases=build/revb4l/src/tests/cases",
      "+test=framing +cases=build/revb4l/src/tests/cases",
      "+test=registers +cases=build/revb4l/src/tests/cases",
      "+test=limiter,boundary +cases=build/revb4l/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/revb4l/src/model/nlsolver_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/nlsolver_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
