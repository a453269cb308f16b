{
  "top": "txdpd",
  "files": [
    "build/eco/src/rtl/basis.v",
    "build/eco/src/rtl/capture.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/coef.v",
    "build/eco/src/rtl/est.v",
    "build/eco/src/rtl/est_lane.v",
    "build/eco/src/rtl/est_seq.v",
    "build/eco/src/rtl/est_vec.v",
    "build/eco/src/rtl/filter.v",
    "build/eco/src/rtl/recip.v",
    "build/eco/src/rtl/regs.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/rx_decode.v",
    "build/eco/src/rtl/sat.v",
    "build/eco/src/rtl/sram_cap.v",
    "build/eco/src/rtl/sram_cov.v",
    "build/eco/src/rtl/taps.v",
    "build/eco/src/rtl/txdpd.v"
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
      "build/eco/src/tb/txdpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/txdpd_model.py",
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