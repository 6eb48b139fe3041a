{
  "top": "vexec",
  "files": ["rtl/vexec_pkg.sv", "rtl/common/*.sv", "rtl/cluster/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
             {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
             {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false},
                  {"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vexec_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hazards", "+test=banks", "+test=copies", "+test=stream",
                 "+test=parity", "+test=bist", "+test=resets", "+test=random", "+test=partial", "+test=ring",
                 "+test=faults +macro_fault=32c64183a26459"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vexec_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "cluster"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/vexec_func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The Imagine Stream Processor"]}
}
