// ============================================================================
// pcu_output.sv  Result delay lines and output registers
// ============================================================================

module pcu_output
  import pcu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_next,
  input  logic                       core_reset,
  input  logic                       s4_valid,
  input  logic [MICROCODE_BITS-1:0]  s4_microcode,
  input  logic [MACROS-1:0]          s4_uncorrectable,
  input  logic [KEY_BITS-1:0]        s6_key_a,
  input  logic [KEY_BITS-1:0]        s6_key_b,
  input  logic [ADDR_BITS-1:0]       s8_address_a,
  input  logic [ADDR_BITS-1:0]       s8_address_b,
  output logic [KEY_BITS-1:0]        out_key_a,
  output logic [KEY_BITS-1:0]        out_key_b,
  output logic [ADDR_BITS-1:0]       out_addr_a,
  output logic [ADDR_BITS-1:0]       out_addr_b,
  output logic [MICROCODE_BITS-1:0]  out_microcode,
  output logic                       out_valid,
  output logic                       out_ecc_error
);

  logic                      s5_valid;
  logic                      s6_valid;
  logic                      s7_valid;
  logic                      s8_valid;
  logic                      deliver;

  logic [MICROCODE_BITS-1:0] s5_microcode;
  logic [MICROCODE_BITS-1:0] s6_microcode;
  logic [MICROCODE_BITS-1:0] s7_microcode;
  logic [MICROCODE_BITS-1:0] s8_microcode;
  logic                      s5_ecc_error;
  logic                      s6_ecc_error;
  logic                      s7_ecc_error;
  logic                      s8_ecc_error;
  logic [KEY_BITS-1:0]       s7_key_a;
  logic [KEY_BITS-1:0]       s7_key_b;
  logic [KEY_BITS-1:0]       s8_key_a;
  logic [KEY_BITS-1:0]       s8_key_b;

  // ==========================================================================
  // Valid chain
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  // ==========================================================================
  // Delay lines
  // ==========================================================================

  // Microcode and error flag
  always_ff @(posedge core_clk) begin
    s5_microcode <= s4_microcode;
    s6_microcode <= s5_microcode;
    s7_microcode <= s6_microcode;
    s8_microcode <= s7_microcode;
    s5_ecc_error <= |s4_uncorrectable;
    s6_ecc_error <= s5_ecc_error;
    s7_ecc_error <= s6_ecc_error;
    s8_ecc_error <= s7_ecc_error;
  end

  // Keys
  always_ff @(posedge core_clk) begin
    s7_key_a <= s6_key_a;
    s7_key_b <= s6_key_b;
    s8_key_a <= s7_key_a;
    s8_key_b <= s7_key_b;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Gate the S8 valid with the reset, and with its next value as well. The
  // output registers loaded at the edge where the core domain enters reset
  // then hold 0, so out_valid and the data outputs are low from the first
  // cycle of a core reset on (PCU Interface Specification, section 7.1).
  assign deliver = s8_valid & ~core_reset_next & ~core_reset;

  always_ff @(posedge core_clk) begin
    out_valid     <= deliver;
    out_ecc_error <= deliver & s8_ecc_error;
    out_key_a     <= deliver ? s8_key_a : '0;
    out_key_b     <= deliver ? s8_key_b : '0;
    out_addr_a    <= deliver ? s8_address_a : '0;
    out_addr_b    <= deliver ? s8_address_b : '0;
    out_microcode <= deliver ? s8_microcode : '0;
  end

endmodule
