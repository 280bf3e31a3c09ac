// ============================================================================
// pcu_reset.sv  Reset synchronizers and joint reset filters
// ============================================================================

module pcu_reset
  import pcu_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic core_reset_next,
  output logic core_reset,
  output logic core_ring_reset,
  output logic core_joint,
  output logic ring_reset,
  output logic ring_core_reset,
  output logic ring_joint
);

  logic                    core_release;
  logic                    core_ring_release;
  logic                    ring_release;
  logic                    ring_core_release;
  logic [JOINT_CYCLES-1:0] core_both_history;
  logic [JOINT_CYCLES-1:0] ring_both_history;
  logic                    core_both;
  logic                    ring_both;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  pcu_sync #(.STAGES(3)) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_release)
  );

  pcu_sync #(.STAGES(3)) u_core_ring_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (core_ring_release)
  );

  // The core reset is registered once more after its synchronizer, so that
  // phv_ready can fall in the same cycle as the reset takes hold.
  assign core_reset_next = !core_release;
  assign core_ring_reset = !core_ring_release;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_next;
  end

  assign core_both       = core_reset && core_ring_reset;

  // Filter with a shift register, not a counter. An unknown power-up state
  // is then flushed out while the resets are held.
  always_ff @(posedge core_clk) begin
    core_both_history <= {core_both_history[JOINT_CYCLES-2:0], core_both};
  end

  assign core_joint = core_both && (&core_both_history);

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  pcu_sync #(.STAGES(2)) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_release)
  );

  pcu_sync #(.STAGES(2)) u_ring_core_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (ring_core_release)
  );

  assign ring_reset      = !ring_release;
  assign ring_core_reset = !ring_core_release;
  assign ring_both       = ring_reset && ring_core_reset;

  always_ff @(posedge ring_clk) begin
    ring_both_history <= {ring_both_history[JOINT_CYCLES-2:0], ring_both};
  end

  assign ring_joint = ring_both && (&ring_both_history);

endmodule
