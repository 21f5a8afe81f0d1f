{
  "top": "nlsolver",
  "files": [
    "rtl/nlsolver_pkg.sv",
    "rtl/cfg_back.sv",
    "rtl/cfg_front.sv",
    "rtl/gated_data.sv",
    "rtl/gated_reg.sv",
    "rtl/icg.sv",
    "rtl/lane.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_recip.sv",
    "rtl/lane_search.sv",
    "rtl/lane_table.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/nlsolver.sv",
    "rtl/passthru.sv",
    "rtl/reset_sync.sv",
    "rtl/seq.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sync_2ff.sv",
    "rtl/thev_store.sv"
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
      "tb/nlsolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=boundary"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nlsolver_model.py",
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
