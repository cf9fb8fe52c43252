{
  "top": "corr",
  "files": [
    "build/gayal_eco1/src/rtl/sram_256x32.v",
    "build/gayal_eco1/src/rtl/sram_256x64.v",
    "build/gayal_eco1/src/rtl/reset_sync.v",
    "build/gayal_eco1/src/rtl/corr_lane.v",
    "build/gayal_eco1/src/rtl/corr_readout.v",
    "build/gayal_eco1/src/rtl/corr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_tb",
    "files": [
      "build/gayal_eco1/src/tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=model",
      "+test=partial",
      "+test=replica",
      "+test=reset",
      "+test=stop",
      "+test=replica_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/datapath.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr/setup.tcl",
    "sdc": [
      "constraints/corr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
