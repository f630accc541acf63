{
  "top": "twfl",
  "files": [
    "rtl/twfl_clock_gate.v",
    "rtl/twfl_reset_sync.v",
    "rtl/twfl_reset_async.v",
    "rtl/twfl_core_reset.v",
    "rtl/twfl_sram.v",
    "rtl/twfl_frontend.v",
    "rtl/twfl_detector.v",
    "rtl/twfl_ring.v",
    "rtl/twfl_lane.v",
    "rtl/twfl_energy.v",
    "rtl/twfl_peak.v",
    "rtl/twfl_search.v",
    "rtl/twfl_distance.v",
    "rtl/twfl_event.v",
    "rtl/twfl_axi.v",
    "rtl/twfl_regs.v",
    "rtl/twfl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twfl_tb",
    "files": [
      "tb/twfl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=ties",
      "+test=pretrigger",
      "+test=lanes +group=0",
      "+test=lanes +group=1",
      "+test=backpressure +seed=1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=registers",
      "+test=upload",
      "+test=flag_mask"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/twfl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twfl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
