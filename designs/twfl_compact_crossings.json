{
  "top": "twfl",
  "files": [
    "build/crossings/tree/rtl/twfl_clock_gate.v",
    "build/crossings/tree/rtl/twfl_reset_sync.v",
    "build/crossings/tree/rtl/twfl_reset_async.v",
    "build/crossings/tree/rtl/twfl_core_reset.v",
    "build/crossings/tree/rtl/twfl_sram.v",
    "build/crossings/tree/rtl/twfl_frontend.v",
    "build/crossings/tree/rtl/twfl_detector.v",
    "build/crossings/tree/rtl/twfl_ring.v",
    "build/crossings/tree/rtl/twfl_ring_compact.v",
    "build/crossings/tree/rtl/twfl_lane.v",
    "build/crossings/tree/rtl/twfl_energy.v",
    "build/crossings/tree/rtl/twfl_peak.v",
    "build/crossings/tree/rtl/twfl_search.v",
    "build/crossings/tree/rtl/twfl_distance.v",
    "build/crossings/tree/rtl/twfl_event.v",
    "build/crossings/tree/rtl/twfl_axi.v",
    "build/crossings/tree/rtl/twfl_crossings.v",
    "build/crossings/tree/rtl/twfl_regs.v",
    "build/crossings/tree/rtl/twfl.v"
  ],
  "inc": [],
  "defines": [
    "TWFL_COMPACT"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "aclk",
      "period_ns": 15.38,
      "target_ns": 15.38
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
      "build/crossings/tree/tb/twfl_tb.sv"
    ],
    "inc": [
      "build/crossings/tree/tb"
    ],
    "data": [
      "build/crossings/tree/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +period_ns=7.69",
      "+test=faults +period_ns=7.69",
      "+test=ties +period_ns=7.69",
      "+test=pretrigger +period_ns=7.69",
      "+test=lanes +group=0 +period_ns=7.69",
      "+test=lanes +group=1 +period_ns=7.69",
      "+test=backpressure +seed=1 +period_ns=7.69",
      "+test=reset_core +period_ns=7.69",
      "+test=reset_axi +period_ns=7.69",
      "+test=registers +period_ns=7.69",
      "+test=upload +period_ns=7.69",
      "+test=flag_mask +period_ns=7.69"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/crossings/tree/model/twfl_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twfl_compact.sdc"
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
