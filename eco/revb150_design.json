{
  "top": "nlsolver",
  "files": [
    "build/revb150/src/rtl/nlsolver_pkg.sv",
    "build/revb150/src/rtl/cfg_back.sv",
    "build/revb150/src/rtl/cfg_front.sv",
    "build/revb150/src/rtl/gated_data.sv",
    "build/revb150/src/rtl/gated_reg.sv",
    "build/revb150/src/rtl/icg.sv",
    "build/revb150/src/rtl/lane.sv",
    "build/revb150/src/rtl/lane_ctrl.sv",
    "build/revb150/src/rtl/lane_limit.sv",
    "build/revb150/src/rtl/lane_mac.sv",
    "build/revb150/src/rtl/lane_recip.sv",
    "build/revb150/src/rtl/lane_search.sv",
    "build/revb150/src/rtl/lane_table.sv",
    "build/revb150/src/rtl/link_rx.sv",
    "build/revb150/src/rtl/link_tx.sv",
    "build/revb150/src/rtl/nlsolver.sv",
    "build/revb150/src/rtl/passthru.sv",
    "build/revb150/src/rtl/reset_sync.sv",
    "build/revb150/src/rtl/seq.sv",
    "build/revb150/src/rtl/sram_256x32.sv",
    "build/revb150/src/rtl/sram_256x48.sv",
    "build/revb150/src/rtl/sync_2ff.sv",
    "build/revb150/src/rtl/thev_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/revb150/src/tb/nlsolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb150/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.666",
      "+test=powerup +period_ns=6.666",
      "+test=masks +period_ns=6.666",
      "+test=limits +period_ns=6.666",
      "+test=swap +period_ns=6.666",
      "+test=tablewrite +period_ns=6.666",
      "+test=stalls +seed=7 +period_ns=6.666",
      "+test=core_reset +period_ns=6.666",
      "+test=cfg_reset +period_ns=6.666",
      "+test=framing +period_ns=6.666",
      "+test=registers +period_ns=6.666",
      "+test=limiter,boundary +period_ns=6.666"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/revb150/src/model/nlsolver_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "build/revb150/src/constraints/nlsolver_func.sdc"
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
