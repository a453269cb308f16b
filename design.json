{
  "top": "txdpd",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "txdpd_tb", "files": ["tb/txdpd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/txdpd_model.py",
  "macros": ["fakeram7_64x28", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/txdpd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Floating point multiplication using VHDL (EDAboard thread), rounding step"]}
}
