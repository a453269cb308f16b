{
  "top": "txdpd",
  "files": [
    "rtl/basis.v",
    "rtl/capture.v",
    "rtl/clock_gate.v",
    "rtl/coef.v",
    "rtl/est.v",
    "rtl/est_lane.v",
    "rtl/est_seq.v",
    "rtl/est_vec.v",
    "rtl/filter.v",
    "rtl/recip.v",
    "rtl/regs.v",
    "rtl/reset_sync.v",
    "rtl/rx_decode.v",
    "rtl/sat.v",
    "rtl/sram_cap.v",
    "rtl/sram_cov.v",
    "rtl/taps.v",
    "rtl/txdpd.v"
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