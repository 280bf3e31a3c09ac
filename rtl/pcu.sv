// ============================================================================
// pcu.sv  Program-context unit top level
// ============================================================================

module pcu
  import pcu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic [PHV_BITS-1:0]        phv_data,
  input  logic [5:0]                 phv_program,
  input  logic                       phv_valid,
  output logic                       phv_ready,
  output logic [KEY_BITS-1:0]        out_key_a,
  output logic [KEY_BITS-1:0]        out_key_b,
  output logic [ADDR_BITS-1:0]       out_addr_a,
  output logic [ADDR_BITS-1:0]       out_addr_b,
  output logic [MICROCODE_BITS-1:0]  out_microcode,
  output logic                       out_valid,
  output logic                       out_ecc_error,
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,
  input  logic                       scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]                scan_out
);

  // Resets
  logic                          core_reset_next;
  logic                          core_reset;
  logic                          core_ring_reset;
  logic                          core_joint;
  logic                          ring_reset;
  logic                          ring_core_reset;
  logic                          ring_joint;

  // Ring agent to the datapath
  logic                          accept_enable;
  logic                          access_valid;
  logic                          access_write;
  logic [MACROS-1:0]             access_macros;
  logic [MEM_ADDR_BITS-1:0]      access_address;
  logic [WORD_BITS-1:0]          access_data;
  logic                          activate_valid;
  logic [5:0]                    activate_program;
  logic [PROGRAMS-1:0]           active_version;

  // Macro control
  logic [MACROS-1:0]             macro_enable;
  logic [MACROS-1:0]             macro_write;
  logic [MEM_ADDR_BITS-1:0]      macro_address;

  // Pipeline
  logic                          s1_valid;
  logic [5:0]                    s1_program;
  logic [PROGRAMS-1:0]           s1_program_one_hot;
  logic [PHV_BITS-1:0]           s1_phv;
  logic [MACROS*WORD_BITS-1:0]   s3_raw;
  logic                          s4_valid;
  logic [PHV_BITS-1:0]           s4_phv;
  logic [MACROS*DATA_BITS-1:0]   s4_data;
  logic [MACROS-1:0]             s4_corrected;
  logic [MACROS-1:0]             s4_uncorrectable;
  logic [DATA_BITS-1:0]          s4_word [MACROS];
  logic [KEY_BITS-1:0]           s6_key_a;
  logic [KEY_BITS-1:0]           s6_key_b;
  logic [ADDR_BITS-1:0]          s8_address_a;
  logic [ADDR_BITS-1:0]          s8_address_b;

  // Scan chains are stitched at layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets and ring agent
  // ==========================================================================

  pcu_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_reset_next (core_reset_next),
    .core_reset      (core_reset),
    .core_ring_reset (core_ring_reset),
    .core_joint      (core_joint),
    .ring_reset      (ring_reset),
    .ring_core_reset (ring_core_reset),
    .ring_joint      (ring_joint)
  );

  pcu_ring_agent u_agent (
    .ring_clk           (ring_clk),
    .core_clk           (core_clk),
    .scan_enable        (scan_enable),
    .ring_reset         (ring_reset),
    .ring_core_reset    (ring_core_reset),
    .ring_joint         (ring_joint),
    .core_reset         (core_reset),
    .core_ring_reset    (core_ring_reset),
    .core_joint         (core_joint),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .s1_valid           (s1_valid),
    .active_version     (active_version),
    .read_raw           (s3_raw),
    .read_corrected     (s4_corrected),
    .read_uncorrectable (s4_uncorrectable),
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

  // ==========================================================================
  // Input, version select and configuration read
  // ==========================================================================

  pcu_input u_input (
    .core_clk           (core_clk),
    .scan_enable        (scan_enable),
    .core_reset_next    (core_reset_next),
    .core_reset         (core_reset),
    .phv_data           (phv_data),
    .phv_program        (phv_program),
    .phv_valid          (phv_valid),
    .accept_enable      (accept_enable),
    .phv_ready          (phv_ready),
    .s1_valid           (s1_valid),
    .s1_program         (s1_program),
    .s1_program_one_hot (s1_program_one_hot),
    .s1_phv             (s1_phv)
  );

  pcu_version u_version (
    .core_clk           (core_clk),
    .scan_enable        (scan_enable),
    .core_joint         (core_joint),
    .activate_valid     (activate_valid),
    .activate_program   (activate_program),
    .s1_valid           (s1_valid),
    .s1_program         (s1_program),
    .s1_program_one_hot (s1_program_one_hot),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_macros      (access_macros),
    .access_address     (access_address),
    .active_version     (active_version),
    .macro_enable       (macro_enable),
    .macro_write        (macro_write),
    .macro_address      (macro_address)
  );

  pcu_config_bank u_bank (
    .core_clk         (core_clk),
    .scan_enable      (scan_enable),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (access_data),
    .s3_raw           (s3_raw),
    .s4_data          (s4_data),
    .s4_corrected     (s4_corrected),
    .s4_uncorrectable (s4_uncorrectable)
  );

  pcu_align u_align (
    .core_clk    (core_clk),
    .scan_enable (scan_enable),
    .core_reset  (core_reset),
    .s1_valid    (s1_valid),
    .s1_phv      (s1_phv),
    .s4_valid    (s4_valid),
    .s4_phv      (s4_phv)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_word
    assign s4_word[m] = s4_data[DATA_BITS*m +: DATA_BITS];
  end

  // ==========================================================================
  // Keys and addresses
  // ==========================================================================

  // Bit 56 of each layout word is reserved and left unconnected
  pcu_key_builder u_key_a (
    .core_clk       (core_clk),
    .s4_phv         (s4_phv),
    .s4_indices     ({s4_word[MACRO_KEY_A1][55:0], s4_word[MACRO_KEY_A0][55:0]}),
    .s4_byte_enable (s4_word[MACRO_TABLE_A][TABLE_ENABLE_LSB +: SELECTORS]),
    .s6_key         (s6_key_a)
  );

  pcu_key_builder u_key_b (
    .core_clk       (core_clk),
    .s4_phv         (s4_phv),
    .s4_indices     ({s4_word[MACRO_KEY_B1][55:0], s4_word[MACRO_KEY_B0][55:0]}),
    .s4_byte_enable (s4_word[MACRO_TABLE_B][TABLE_ENABLE_LSB +: SELECTORS]),
    .s6_key         (s6_key_b)
  );

  pcu_hash u_hash_a (
    .core_clk   (core_clk),
    .s4_table   (s4_word[MACRO_TABLE_A][40:0]),
    .s6_key     (s6_key_a),
    .s8_address (s8_address_a)
  );

  pcu_hash u_hash_b (
    .core_clk   (core_clk),
    .s4_table   (s4_word[MACRO_TABLE_B][40:0]),
    .s6_key     (s6_key_b),
    .s8_address (s8_address_b)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  pcu_output u_output (
    .core_clk         (core_clk),
    .core_reset_next  (core_reset_next),
    .core_reset       (core_reset),
    .s4_valid         (s4_valid),
    .s4_microcode     ({s4_word[MACRO_CODE1], s4_word[MACRO_CODE0]}),
    .s4_uncorrectable (s4_uncorrectable),
    .s6_key_a         (s6_key_a),
    .s6_key_b         (s6_key_b),
    .s8_address_a     (s8_address_a),
    .s8_address_b     (s8_address_b),
    .out_key_a        (out_key_a),
    .out_key_b        (out_key_b),
    .out_addr_a       (out_addr_a),
    .out_addr_b       (out_addr_b),
    .out_microcode    (out_microcode),
    .out_valid        (out_valid),
    .out_ecc_error    (out_ecc_error)
  );

endmodule
