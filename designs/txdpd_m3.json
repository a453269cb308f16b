{
  "top": "txdpd_m3",
  "files": [
    "build/m3/src/rtl/basis.v",
    "build/m3/src/rtl/capture.v",
    "build/m3/src/rtl/clock_gate.v",
    "build/m3/src/rtl/coef.v",
    "build/m3/src/rtl/est.v",
    "build/m3/src/rtl/est_lane.v",
    "build/m3/src/rtl/est_seq.v",
    "build/m3/src/rtl/est_vec.v",
    "build/m3/src/rtl/filter.v",
    "build/m3/src/rtl/recip.v",
    "build/m3/src/rtl/regs.v",
    "build/m3/src/rtl/reset_sync.v",
    "build/m3/src/rtl/rx_decode.v",
    "build/m3/src/rtl/sat.v",
    "build/m3/src/rtl/sram_cap.v",
    "build/m3/src/rtl/sram_cov.v",
    "build/m3/src/rtl/taps.v",
    "build/m3/src/rtl/txdpd_m3.v"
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
      "build/m3/src/tb/txdpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/m3/src/tests/cases"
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
  "model": "build/m3/src/model/txdpd_model.py",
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
