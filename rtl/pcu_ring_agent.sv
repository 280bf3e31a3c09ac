// ============================================================================
// pcu_ring_agent.sv  Register-ring agent
// ============================================================================

module pcu_ring_agent
  import pcu_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        core_clk,
  input  logic                        scan_enable,

  // Resets
  input  logic                        ring_reset,
  input  logic                        ring_core_reset,
  input  logic                        ring_joint,
  input  logic                        core_reset,
  input  logic                        core_ring_reset,
  input  logic                        core_joint,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,

  // Datapath
  input  logic                        s1_valid,
  input  logic [PROGRAMS-1:0]         active_version,
  input  logic [MACROS*WORD_BITS-1:0] read_raw,
  input  logic [MACROS-1:0]           read_corrected,
  input  logic [MACROS-1:0]           read_uncorrectable,
  input  logic                        s4_valid,
  output logic                        accept_enable,
  output logic                        access_valid,
  output logic                        access_write,
  output logic [MACROS-1:0]           access_macros,
  output logic [MEM_ADDR_BITS-1:0]    access_address,
  output logic [WORD_BITS-1:0]        access_data,
  output logic                        activate_valid,
  output logic [5:0]                  activate_program
);

  // Ring to core
  logic                 command_toggle;
  logic [2:0]           command_opcode;
  logic [2:0]           command_macro;
  logic [5:0]           command_program;
  logic                 command_version;
  logic [WORD_BITS-1:0] command_data;

  // Core to ring
  logic                 result_toggle;
  logic [WORD_BITS-1:0] result_word;
  logic [1:0]           result_status;
  logic [1:0]           result_outcome;
  logic                 core_ready;

  pcu_ring_node u_node (
    .clk             (ring_clk),
    .ring_reset      (ring_reset),
    .ring_core_reset (ring_core_reset),
    .ring_joint      (ring_joint),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .command_toggle  (command_toggle),
    .command_opcode  (command_opcode),
    .command_macro   (command_macro),
    .command_program (command_program),
    .command_version (command_version),
    .command_data    (command_data),
    .result_toggle   (result_toggle),
    .result_word     (result_word),
    .result_status   (result_status),
    .result_outcome  (result_outcome),
    .core_ready      (core_ready)
  );

  pcu_ring_executor u_executor (
    .clk                (core_clk),
    .scan_enable        (scan_enable),
    .core_reset         (core_reset),
    .core_ring_reset    (core_ring_reset),
    .core_joint         (core_joint),
    .command_toggle     (command_toggle),
    .command_opcode     (command_opcode),
    .command_macro      (command_macro),
    .command_program    (command_program),
    .command_version    (command_version),
    .command_data       (command_data),
    .result_toggle      (result_toggle),
    .result_word        (result_word),
    .result_status      (result_status),
    .result_outcome     (result_outcome),
    .core_ready         (core_ready),
    .s1_valid           (s1_valid),
    .active_version     (active_version),
    .read_raw           (read_raw),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .s4_valid           (s4_valid),
    .accept_enable      (accept_enable),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_macros      (access_macros),
    .access_address     (access_address),
    .access_data        (access_data),
    .activate_valid     (activate_valid),
    .activate_program   (activate_program)
  );

endmodule
