{
  "top": "dcmp_top",
  "files": ["rtl/common/dcmp_clock_gate.sv", "rtl/common/dcmp_sync.sv", "rtl/lane/dcmp_block_check.sv", "rtl/lane/dcmp_byte_window.sv", "rtl/lane/dcmp_copier.sv", "rtl/lane/dcmp_expander.sv", "rtl/lane/dcmp_hist_bank.sv", "rtl/lane/dcmp_lane.sv", "rtl/lane/dcmp_line_fifo.sv", "rtl/lane/dcmp_out_fifo.sv", "rtl/lane/dcmp_parser.sv", "rtl/lane/dcmp_seq_queue.sv", "rtl/top/dcmp_buf_bank.sv", "rtl/top/dcmp_cmd_queue.sv", "rtl/top/dcmp_counters.sv", "rtl/top/dcmp_dispatch.sv", "rtl/top/dcmp_ingress_fifo.sv", "rtl/top/dcmp_line_writer.sv", "rtl/top/dcmp_packer.sv", "rtl/top/dcmp_pair_select.sv", "rtl/top/dcmp_reasm.sv", "rtl/top/dcmp_regs.sv", "rtl/top/dcmp_reset_ctrl.sv", "rtl/top/dcmp_top.sv", "rtl/top/dcmp_tracker.sv"],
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
            "files": ["tb/top/dcmp_tb_pkg.sv", "tb/top/dcmp_top_tb.sv"],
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
