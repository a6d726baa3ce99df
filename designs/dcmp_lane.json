{
  "top": "dcmp_lane",
  "files": ["rtl/common/dcmp_sync.sv", "rtl/common/dcmp_clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/dcmp_ref.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dcmp_lane/config.mk", "sdc": ["constraints/dcmp_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
