{
  "top": "nlsolver",
  "files": [
    "build/revb/src/rtl/nlsolver_pkg.sv",
    "build/revb/src/rtl/cfg_back.sv",
    "build/revb/src/rtl/cfg_front.sv",
    "build/revb/src/rtl/gated_data.sv",
    "build/revb/src/rtl/gated_reg.sv",
    "build/revb/src/rtl/icg.sv",
    "build/revb/src/rtl/lane.sv",
    "build/revb/src/rtl/lane_ctrl.sv",
    "build/revb/src/rtl/lane_limit.sv",
    "build/revb/src/rtl/lane_mac.sv",
    "build/revb/src/rtl/lane_recip.sv",
    "build/revb/src/rtl/lane_search.sv",
    "build/revb/src/rtl/lane_table.sv",
    "build/revb/src/rtl/link_rx.sv",
    "build/revb/src/rtl/link_tx.sv",
    "build/revb/src/rtl/nlsolver.sv",
    "build/revb/src/rtl/passthru.sv",
    "build/revb/src/rtl/reset_sync.sv",
    "build/revb/src/rtl/seq.sv",
    "build/revb/src/rtl/sram_256x32.sv",
    "build/revb/src/rtl/sram_256x48.sv",
    "build/revb/src/rtl/sync_2ff.sv",
    "build/revb/src/rtl/thev_store.sv"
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
      "build/revb/src/tb/nlsolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=powerup",
      "+test=masks",
      "+test=limits",
      "+test=swap",
      "+test=tablewrite",
      "+test=stalls +seed=7",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=framing",
      "+test=registers",
      "+test=limiter,boundary"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/src/model/nlsolver_model.py",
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
