{
  "top": "plaice_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "host_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plaice_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=order_load",
      "+test=order_release",
      "+test=order_cases",
      "+test=errors +seed=3",
      "+test=backpressure +seed=2",
      "+test=resets +seed=4",
      "+test=host_resets",
      "+test=registers",
      "+test=tap",
      "+test=bist +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plaice_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "plaice_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/plaice_top",
    "sdc": [
      "constraints/plaice_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
