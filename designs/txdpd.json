{
  "top": "txdpd",
  "files": [
    "build/hold/src/rtl/basis.v",
    "build/hold/src/rtl/capture.v",
    "build/hold/src/rtl/clock_gate.v",
    "build/hold/src/rtl/coef.v",
    "build/hold/src/rtl/est.v",
    "build/hold/src/rtl/est_lane.v",
    "build/hold/src/rtl/est_seq.v",
    "build/hold/src/rtl/est_vec.v",
    "build/hold/src/rtl/filter.v",
    "build/hold/src/rtl/recip.v",
    "build/hold/src/rtl/regs.v",
    "build/hold/src/rtl/reset_sync.v",
    "build/hold/src/rtl/rx_decode.v",
    "build/hold/src/rtl/sat.v",
    "build/hold/src/rtl/sram_cap.v",
    "build/hold/src/rtl/sram_cov.v",
    "build/hold/src/rtl/taps.v",
    "build/hold/src/rtl/txdpd.v"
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
      "tb/txdpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=case +case=swap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txdpd_model.py",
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