// ============================================================================
// pcu_input.sv  PHV link input registers
// ============================================================================

module pcu_input
  import pcu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_enable,
  input  logic                 core_reset_next,
  input  logic                 core_reset,
  input  logic [PHV_BITS-1:0]  phv_data,
  input  logic [5:0]           phv_program,
  input  logic                 phv_valid,
  input  logic                 accept_enable,
  output logic                 phv_ready,
  output logic                 s1_valid,
  output logic [5:0]           s1_program,
  output logic [PROGRAMS-1:0]  s1_program_one_hot,
  output logic [PHV_BITS-1:0]  s1_phv
);

  logic accept;
  logic phv_clk;

  assign accept = phv_valid & phv_ready;

  // Handshake
  // Ready is cleared from the reset's next value, so that no PHV is taken in
  // a cycle in which the core domain is in reset.
  always_ff @(posedge core_clk) begin
    phv_ready <= accept_enable & !core_reset_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  // PHV and program, loaded on acceptance
  pcu_clock_gate u_phv_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (phv_clk)
  );

  // The one-hot copy takes the decode of the version select off the S1 to
  // macro address path, which cannot be pipelined.
  always_ff @(posedge phv_clk) begin
    s1_phv             <= phv_data;
    s1_program         <= phv_program;
    s1_program_one_hot <= PROGRAMS'(1) << phv_program;
  end

endmodule
