// ============================================================================
// dcmp_reset_ctrl.sv : core reset pipeline and cross-domain reset notices
// ============================================================================

module dcmp_reset_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_flash,
  input  logic rst_flash_n,

  output logic core_rst_n,
  output logic core_pipe_rst_n,
  output logic core_flash_rst_n,
  output logic flash_abort,
  output logic flash_core_rst_n
);

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  // Seven stages let the ingress write side drop fin_tready before the core
  // logic is in reset, with more than a clk_flash cycle to spare.
  logic [6:0] core_stage;
  logic       pipe_released;

  // pipe_released equals the AND of all seven stages from the first edge on.
  // It is low from the edge that first samples rst_core_n low until the core
  // logic has left reset, and closes the command and host ports from a flop.
  always_ff @(posedge clk_core) begin
    core_stage    <= {core_stage[5:0], rst_core_n};
    pipe_released <= rst_core_n & (&core_stage[5:0]);
  end

  assign core_rst_n      = core_stage[6];
  assign core_pipe_rst_n = pipe_released;

  // ==========================================================================
  // Flash reset in clk_core
  // ==========================================================================

  logic [1:0] flash_delay;
  logic       flash_held_n;
  logic       flash_seen_n;

  // A reset of one clk_flash cycle is held for three before it crosses, so
  // that clk_core cannot miss it and every rst_flash_n gives a flash_abort.
  always_ff @(posedge clk_flash) begin
    flash_delay  <= {flash_delay[0], rst_flash_n};
    flash_held_n <= rst_flash_n & (&flash_delay);
  end

  dcmp_sync #(.WIDTH(1)) u_sync_flash_rst (
    .clk (clk_core),
    .d   (flash_held_n),
    .q   (core_flash_rst_n)
  );

  // The abort is registered so that it falls in the cycle in which the
  // ingress read side has already stopped on the same synchronized level.
  always_ff @(posedge clk_core) begin
    flash_seen_n <= core_flash_rst_n;
    flash_abort  <= core_rst_n & flash_seen_n & ~core_flash_rst_n;
  end

  // ==========================================================================
  // Core reset in clk_flash
  // ==========================================================================

  dcmp_sync #(.WIDTH(1)) u_sync_core_rst (
    .clk (clk_flash),
    .d   (rst_core_n),
    .q   (flash_core_rst_n)
  );

endmodule
