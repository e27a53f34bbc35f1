{
  "top": "plaice_engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bist_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plaice_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 30,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=tap",
      "+test=bist +seed=5"
    ]
  },
  "spec": "doc/engine.rst",
  "model": "model/plaice_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/plaice_engine",
    "sdc": [
      "constraints/plaice_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
