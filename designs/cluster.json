{
  "top": "cluster",
  "files": ["rtl/vexec_pkg.sv", "rtl/common/*.sv", "rtl/cluster/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "srst", "active": "high", "sync": true},
  "bench": {
    "top": "vexec_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_cluster0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hazards", "+test=banks", "+test=copies", "+test=stream",
                 "+test=parity", "+test=bist", "+test=resets", "+test=random", "+test=partial", "+test=ring",
                 "+test=faults +macro_fault=32c64183a26459"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vexec_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/cluster_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The Imagine Stream Processor"]}
}
