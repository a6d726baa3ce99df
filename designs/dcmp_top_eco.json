{
  "top": "dcmp_top",
  "files": ["build/eco/rtl/rtl/common/dcmp_clock_gate.sv", "build/eco/rtl/rtl/common/dcmp_sync.sv", "build/eco/rtl/rtl/lane/dcmp_block_check.sv", "build/eco/rtl/rtl/lane/dcmp_byte_window.sv", "build/eco/rtl/rtl/lane/dcmp_copier.sv", "build/eco/rtl/rtl/lane/dcmp_expander.sv", "build/eco/rtl/rtl/lane/dcmp_hist_bank.sv", "build/eco/rtl/rtl/lane/dcmp_lane.sv", "build/eco/rtl/rtl/lane/dcmp_line_fifo.sv", "build/eco/rtl/rtl/lane/dcmp_out_fifo.sv", "build/eco/rtl/rtl/lane/dcmp_parser.sv", "build/eco/rtl/rtl/lane/dcmp_seq_queue.sv", "build/eco/rtl/rtl/top/dcmp_buf_bank.sv", "build/eco/rtl/rtl/top/dcmp_cmd_queue.sv", "build/eco/rtl/rtl/top/dcmp_counters.sv", "build/eco/rtl/rtl/top/dcmp_dispatch.sv", "build/eco/rtl/rtl/top/dcmp_ingress_fifo.sv", "build/eco/rtl/rtl/top/dcmp_line_writer.sv", "build/eco/rtl/rtl/top/dcmp_packer.sv", "build/eco/rtl/rtl/top/dcmp_reasm.sv", "build/eco/rtl/rtl/top/dcmp_regs.sv", "build/eco/rtl/rtl/top/dcmp_reset_ctrl.sv", "build/eco/rtl/rtl/top/dcmp_top.sv", "build/eco/rtl/rtl/top/dcmp_tracker.sv"],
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
  "bench": {"top": "dcmp_top_tb",
            "files": ["build/eco/tb/tb/top/dcmp_tb_pkg.sv", "build/eco/tb/tb/top/dcmp_top_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 10, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload",
                         "+test=backpressure +seed=2",
                         "+test=reset_flash +seed=3",
                         "+test=reset_core +seed=4",
                         "+test=reset_fab +seed=5",
                         "+test=single_lane +seed=6",
                         "+test=streams +seed=7",
                         "+test=cases +case=x1_y1_x2,all_slots_full,merge_back_to_back,merge_two_ahead",
                         "+test=cases +case=unknown_tag,excess_bytes,late_fragment",
                         "+test=cases +case=length_1,length_8192,count_back_to_back,command_order",
                         "+test=cases +case=crc_mismatch,format_error,offset_beyond_produced",
                         "+test=ahb_error +seed=8"]},
  "spec": "doc/spec.rst",
  "model": "model/dcmp_ref.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "dcmp_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/dcmp_top/config.mk", "sdc": ["constraints/dcmp_top.sdc"]},
  "goal": {"figure": "bench_egress_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
