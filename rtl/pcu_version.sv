// ============================================================================
// pcu_version.sv  Active-version register and macro control mux
// ============================================================================

module pcu_version
  import pcu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      scan_enable,
  input  logic                      core_joint,
  input  logic                      activate_valid,
  input  logic [5:0]                activate_program,
  input  logic                      s1_valid,
  input  logic [5:0]                s1_program,
  input  logic [PROGRAMS-1:0]       s1_program_one_hot,
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [MACROS-1:0]         access_macros,
  input  logic [MEM_ADDR_BITS-1:0]  access_address,
  output logic [PROGRAMS-1:0]       active_version,
  output logic [MACROS-1:0]         macro_enable,
  output logic [MACROS-1:0]         macro_write,
  output logic [MEM_ADDR_BITS-1:0]  macro_address
);

  logic active_load;
  logic active_clk;
  logic version;

  // ==========================================================================
  // Active-version register
  // ==========================================================================

  // Clock the register only on a joint reset or an ACTIVATE. The inverting
  // branch then needs no condition of its own.
  assign active_load = core_joint | activate_valid;

  pcu_clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (active_load),
    .test_enable (scan_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_joint) begin
      active_version <= '0;
    end else begin
      active_version <= active_version ^ (PROGRAMS'(1) << activate_program);
    end
  end

  // ==========================================================================
  // Macro control
  // ==========================================================================

  // Packet read ahead of ring access
  // The write carries no packet term. The ring agent raises access_valid only
  // in idle slots.
  assign version       = |(active_version & s1_program_one_hot);
  assign macro_address = s1_valid ? {s1_program, version} : access_address;
  assign macro_enable  = {MACROS{s1_valid}} | ({MACROS{access_valid}} & access_macros);
  assign macro_write   = {MACROS{access_valid & access_write}} & access_macros;

endmodule
