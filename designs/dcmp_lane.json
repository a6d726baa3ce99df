{
  "top": "dcmp_lane",
  "files": ["rtl/common/dcmp_clock_gate.sv", "rtl/common/dcmp_sync.sv", "rtl/lane/dcmp_block_check.sv", "rtl/lane/dcmp_byte_window.sv", "rtl/lane/dcmp_copier.sv", "rtl/lane/dcmp_expander.sv", "rtl/lane/dcmp_hist_bank.sv", "rtl/lane/dcmp_lane.sv", "rtl/lane/dcmp_line_fifo.sv", "rtl/lane/dcmp_out_fifo.sv", "rtl/lane/dcmp_parser.sv", "rtl/lane/dcmp_seq_queue.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {"top": "dcmp_lane_tb",
            "files": ["tb/lane/dcmp_lane_tb_pkg.sv", "tb/lane/dcmp_lane_tb.sv"],
            "inc": [], "data": [], "seconds": 10, "timescale": "1ns/1ps",
            "plusargs": ["+test=main",
                         "+test=random +seed=1",
                         "+test=extensions +seed=2",
                         "+test=stall +seed=3",
                         "+test=reset +seed=4",
                         "+test=reset_pulse +seed=5",
                         "+test=crc_abort +seed=6",
                         "+test=format_offset +seed=7",
                         "+test=format_overrun +seed=8",
                         "+test=format_ends +seed=9",
                         "+test=format_truncated +seed=10",
                         "+test=format_short +seed=11"]},
  "spec": "doc/spec.rst",
  "model": "model/dcmp_ref.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dcmp_lane/config.mk", "sdc": ["constraints/dcmp_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
