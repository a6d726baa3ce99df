// ============================================================================
// dcmp_flush_check.sv : ingress clear state against the flush take
// ============================================================================

// Bound into the top by the project's own reset runs, outside the sign-off
// bench, which may not reach inside the design. A take is the write side
// seeing the read side's request at a clk_flash edge with rst_flash_n and
// its own copy of rst_core_n high. It counts for the clear state only if
// neither reset has been low since, as the bench drives it or as the write
// side sees it. The states are encoded as in the RTL.
module dcmp_flush_check (
  input logic       clk_core,
  input logic       clk_flash,
  input logic       rst_core_n,
  input logic       rst_flash_n,
  input logic       read_req_w,
  input logic       flash_core_rst_n,
  input logic [1:0] read_state,
  input logic [1:0] state_next
);

  localparam bit [1:0] CLEAR = 2'b11;
  localparam bit [1:0] REL   = 2'b10;

  bit         take_since_core = 0;
  bit         take_since_flash = 0;
  bit         take_before_flash = 0;
  bit         flash_low_sampled = 0;
  realtime    flash_unseen_until = -1.0;
  realtime    core_edge = -1.0;
  realtime    core_period = 0.0;
  logic [1:0] state_seen;
  bit         exit_pending = 0;
  int         exits_judged = 0;
  int         exits_seen = 0;
  int         exits_on_earlier_take = 0;

  function automatic void fail(string message);
    $display("ERROR %0t: %s", $realtime, message);
    $display("BENCH FAIL flush take check");
    $finish;
  endfunction

  // Takes and the resets that void them, in clk_flash. The first edge with
  // rst_flash_n low keeps the take before it, because the read side may
  // still leave its clear state on it until the reset has passed the
  // two-flop synchronizer into clk_core.
  always @(posedge clk_flash) begin
    if (read_req_w === 1'b1 && rst_flash_n && flash_core_rst_n === 1'b1) begin
      take_since_core = 1;
      take_since_flash = 1;
    end
    if (flash_core_rst_n !== 1'b1)
      take_since_core = 0;
    if (!rst_flash_n) begin
      if (!flash_low_sampled) begin
        take_before_flash = take_since_flash;
        flash_unseen_until = $realtime + 2.0 * core_period + 0.001;
      end
      take_since_flash = 0;
    end
    flash_low_sampled = !rst_flash_n;
  end

  // The read side must not leave its clear state before the write side has
  // taken the request since the last reset. An exit is judged on the edge
  // that makes it, before the core reset driven at the previous edge voids
  // the take, and must show in read_state at the next edge.
  always @(posedge clk_core) begin
    if (core_edge >= 0.0)
      core_period = $realtime - core_edge;
    core_edge = $realtime;

    if (state_seen === CLEAR && read_state === REL) begin
      exits_seen++;
      if (!exit_pending)
        fail("ingress clear state left with no exit judged");
    end
    else if (exit_pending)
      fail("ingress clear state exit judged but not taken");
    exit_pending = 0;

    if (read_state === CLEAR && state_next === REL) begin
      exits_judged++;
      exit_pending = 1;
      if (!take_since_core || !(take_since_flash || ($realtime <= flash_unseen_until && take_before_flash)))
        fail($sformatf("ingress clear state left before the write side took the flush request (take since rst_core_n %0b, since rst_flash_n %0b)",
                       take_since_core, take_since_flash));
      else if (!take_since_flash)
        exits_on_earlier_take++;
    end
    state_seen = read_state;

    if (!rst_core_n)
      take_since_core = 0;
  end

  // A run that builds resets and judges no exit fails
  final begin
    $display("INFO flush take judged at %0d of %0d clear-state exits, %0d on the take before a flash reset not yet seen in clk_core",
             exits_judged, exits_seen + exit_pending, exits_on_earlier_take);
    if (exits_judged != exits_seen + exit_pending)
      $display("BENCH FAIL flush take judged at %0d of %0d clear-state exits", exits_judged, exits_seen + exit_pending);
    else if (exits_judged == 0)
      $display("BENCH FAIL flush take judged at no clear-state exit");
  end

endmodule

bind dcmp_top dcmp_flush_check u_flush_check (
  .clk_core         (clk_core),
  .clk_flash        (clk_flash),
  .rst_core_n       (rst_core_n),
  .rst_flash_n      (rst_flash_n),
  .read_req_w       (u_ingress.read_req_w),
  .flash_core_rst_n (u_ingress.flash_core_rst_n),
  .read_state       (u_ingress.read_state),
  .state_next       (u_ingress.state_next)
);
