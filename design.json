{
  "top": "ems",
  "files": ["rtl/ems_pkg.sv", "rtl/ems.sv"],
  "inc": [],
  "clocks": [
    {"port": "mclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {"top": "ems_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/interface.rst",
  "model": "tb/ems_ref_pkg.sv",
  "macros": ["fakeram7_256x34", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/ems.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
