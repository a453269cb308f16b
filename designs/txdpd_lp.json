{
  "top": "txdpd",
  "files": [
    "build/lp/src/rtl/basis.v",
    "build/lp/src/rtl/capture.v",
    "build/lp/src/rtl/clock_gate.v",
    "build/lp/src/rtl/coef.v",
    "build/lp/src/rtl/est.v",
    "build/lp/src/rtl/est_lane.v",
    "build/lp/src/rtl/est_seq.v",
    "build/lp/src/rtl/est_vec.v",
    "build/lp/src/rtl/filter.v",
    "build/lp/src/rtl/macro_clock_gate.v",
    "build/lp/src/rtl/recip.v",
    "build/lp/src/rtl/regs.v",
    "build/lp/src/rtl/reset_sync.v",
    "build/lp/src/rtl/rx_decode.v",
    "build/lp/src/rtl/sat.v",
    "build/lp/src/rtl/sram_cap.v",
    "build/lp/src/rtl/sram_cov.v",
    "build/lp/src/rtl/taps.v",
    "build/lp/src/rtl/txdpd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txdpd_tb",
    "files": [
      "build/metal/src/tb/txdpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=readback",
      "+test=reset",
      "+test=ownership",
      "+test=silent",
      "+test=restart",
      "+test=case +case=rounding",
      "+test=case +case=estimate",
      "+test=case +case=estimate_overflow",
      "+test=case +case=swap",
      "+test=eco +case=floor"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/txdpd_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txdpd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Floating point multiplication using VHDL (EDAboard thread), rounding step"
    ]
  }
}
