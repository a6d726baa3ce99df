{
  "top": "dcmp_top",
  "files": ["rtl/common/dcmp_sync.sv", "rtl/common/dcmp_clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_flash", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_fab", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_flash_n", "active": "low", "sync": true},
    {"port": "rst_fab_n", "active": "low", "sync": true}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/dcmp_ref.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dcmp_top/config.mk", "sdc": ["constraints/dcmp_top.sdc"]},
  "goal": {"figure": "bench_egress_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
