// ============================================================================
// pcu_align.sv  PHV delay to the configuration read
// ============================================================================

module pcu_align
  import pcu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_enable,
  input  logic                 core_reset,
  input  logic                 s1_valid,
  input  logic [PHV_BITS-1:0]  s1_phv,
  output logic                 s4_valid,
  output logic [PHV_BITS-1:0]  s4_phv
);

  logic                s2_valid;
  logic                s3_valid;
  logic [PHV_BITS-1:0] s2_phv;
  logic [PHV_BITS-1:0] s3_phv;
  logic                s2_clk;
  logic                s3_clk;
  logic                s4_clk;

  // Valid chain
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // S2 stage
  pcu_clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_phv <= s1_phv;
  end

  // S3 stage
  pcu_clock_gate u_s3_gate (
    .clk         (core_clk),
    .enable      (s2_valid),
    .test_enable (scan_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_phv <= s2_phv;
  end

  // S4 stage
  pcu_clock_gate u_s4_gate (
    .clk         (core_clk),
    .enable      (s3_valid),
    .test_enable (scan_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_phv <= s3_phv;
  end

endmodule
